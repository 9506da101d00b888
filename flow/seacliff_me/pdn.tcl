# seacliff_me power grid, fed from bump sites on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and straps as in the engine. The M5 and M6 straps stop at the engine
# outlines, where the engine's own M6 straps take over.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 feeds the engines, VDD and VSS alternating at half the strap pitch, and
# leaves the rest of the layer to the fabric buses over the top row.
set m7_width 0.544
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$upper_strap_pitch / 2 - $m7_width}] \
  -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}]

# M8 and M9 carry no signals, and each net takes a quarter of each layer.
# 1.6 um stays under the layers' 2 um width limit.
set upper_width 1.6
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_width -pitch [expr {4 * $upper_width}] -offset $upper_width
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_width -pitch [expr {4 * $upper_width}] -offset $upper_width

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The technology LEF lets V6 cuts stand 34 nm apart and the DRC deck wants
# 45, so V6 arrays get their cut pitch by hand. V8 arrays at the generator's
# own pitch break the wire check of the layout against its GDS, so they get a
# wider pitch too.
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Engines: M7 lands on their M6 strap pins at every crossing
define_pdn_grid -name engine -voltage_domains CORE -macro -cells $engine_master \
  -halo [list $engine_halo $engine_halo $engine_halo $engine_halo]
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

# Bump sites. Each net has one site every bump pitch in both directions, the
# two nets interleaved along x, and the whole array centred on the outline.
# A site becomes a pin of its net made of the net's M9 straps under it, so
# the grid is fed at the bumps alone.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set bump_columns [expr {int($die_width / $bump_pitch)}]
set bump_rows [expr {int($die_height / $bump_pitch)}]
set first_x [expr {($die_width - (2 * $bump_columns - 1) * $bump_pitch / 2) / 2}]
set first_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set m9 [[ord::get_db_tech] findLayer M9]

foreach net_name {VDD VSS} shift {0 1} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  # The grid generator leaves pins where straps and rails meet the die edge.
  # This top is fed from its bumps alone, so those pins are removed.
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set sites 0
  for {set column 0} {$column < $bump_columns} {incr column} {
    set x [expr {$first_x + (2 * $column + $shift) * $bump_pitch / 2}]
    for {set row 0} {$row < $bump_rows} {incr row} {
      set y [expr {$first_y + $row * $bump_pitch}]
      set left [expr {round(($x - $bump_size / 2) * $dbu)}]
      set right [expr {round(($x + $bump_size / 2) * $dbu)}]
      set bottom [expr {round(($y - $bump_size / 2) * $dbu)}]
      set top [expr {round(($y + $bump_size / 2) * $dbu)}]
      set bpin [odb::dbBPin_create $bterm]
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {$x2 <= $left || $x1 >= $right || $y2 <= $bottom || $y1 >= $top} {
          continue
        }
        odb::dbBox_create $bpin $m9 [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] \
          [expr {min($x2, $right)}] [expr {min($y2, $top)}]
      }
      $bpin setPlacementStatus FIRM
      incr sites
    }
  }
  puts "$net_name: $sites bump sites on M9"
}
