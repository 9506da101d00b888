# seacliff_me floorplan: two engine rows around the spine

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints

# Sizes
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
lassign [master_size $engine_master] engine_width engine_height
lassign [site_size $site] site_width row_height

# Engine origins lie on a grid common to the sites and the M5 tracks, so that
# the engines' M5 pins land on the top's own tracks.
set site_dbu [expr {round($site_width * $dbu)}]
set m5_pitch_dbu [[$tech findLayer M5] getPitch]
set grid_dbu $site_dbu
while {$grid_dbu % $m5_pitch_dbu} {
  incr grid_dbu $site_dbu
}
set grid [expr {double($grid_dbu) / $dbu}]

# Columns, west to east. Each step is rounded down, so that no channel is
# wider than the specification's.
set columns {}
set x [snap_up $side_margin $grid]
for {set column 0} {$column < 4} {incr column} {
  lappend columns $x
  set x [expr {floor(($x + $engine_width + $engine_channel) / $grid + 1e-6) * $grid}]
}
set die_width [snap_up [expr {[lindex $columns end] + $engine_width + $side_margin}] $grid]

# Bands, south to north: south strip, bottom engine row, spine, top engine
# row, north strip
set bottom_row_y [snap_up $south_strip $row_height]
set spine_y [expr {$bottom_row_y + $engine_height}]
set top_row_y [snap_up [expr {$spine_y + $spine_height}] $row_height]
set north_strip_y [expr {$top_row_y + $engine_height}]
set die_height [snap_up [expr {$north_strip_y + $north_strip}] $row_height]

# The rows stop short of the die edge, since the grid's straps and their
# vias to the edge rails would reach past it.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "outline %.3f x %.3f um, engines %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $engine_width $engine_height \
  [expr {[lindex $columns 1] - [lindex $columns 0] - $engine_width}] [expr {$top_row_y - $spine_y}]]

# Engines 0 to 3 form the top row and 4 to 7 the bottom row, west to east.
# The bottom row is mirrored so that every engine's pin edge faces the spine.
set engines [macros_of $engine_master]
if {[llength $engines] != 8} {
  error "expected 8 instances of $engine_master, found [llength $engines]"
}
foreach engine $engines index {0 1 2 3 4 5 6 7} {
  set x [lindex $columns [expr {$index % 4}]]
  if {$index < 4} {
    place_macro_at $engine $x $top_row_y R0
  } else {
    place_macro_at $engine $x $bottom_row_y MX
  }
}

# Taps. Rows under the engines and their halo are cut, and the channels keep
# short rows with a tap at each end.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $engine_halo -halo_width_y $engine_halo

# The middle channel of the top row carries the fabric buses and the clock
# to the north strip. Cells that the placer put there used up the channel's
# few horizontal tracks, so the channel is covered by a soft blockage: its
# rows stay for the repeaters that repair puts on the 164 um of bus between
# the north strip and the spine, and take no other cell. Without rows there,
# a fill wire reached 341 ps of slew against 320 at sign-off.
set channel_left [expr {round(([lindex $columns 1] + $engine_width) * $dbu)}]
set channel_right [expr {round([lindex $columns 2] * $dbu)}]
set channel_bottom [expr {round($top_row_y * $dbu)}]
set channel_top [expr {round($north_strip_y * $dbu)}]
set channel_blockage [odb::dbBlockage_create $block $channel_left $channel_bottom $channel_right $channel_top]
$channel_blockage setSoft
puts [format "middle channel: soft blockage between %.3f and %.3f um" \
  [expr {$channel_left / $dbu}] [expr {$channel_right / $dbu}]]

source [file join [file dirname [info script]] pdn.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

# Ports whose names match any of the patterns
proc pin_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Pins that fit in one micron of edge on the given layers
proc pins_per_um {layers} {
  global pin_pitch_tracks
  set tech [ord::get_db_tech]
  set capacity 0.0
  foreach layer $layers {
    set pitch [expr {double([[$tech findLayer $layer] getPitch]) / [$tech getDbUnitsPerMicron]}]
    set capacity [expr {$capacity + 1.0 / ($pin_pitch_tracks * $pitch)}]
  }
  return $capacity
}

# Fabric port stage: the cells on the fabric port nets, and the registers one
# gate away, are fenced into the north strip over the middle channel. The
# fill skid stays in the spine, because its load enable and read select come
# from the engines' fill_ready there late in the cycle. Fenced in the north,
# the skid missed setup by 2 ns at placement.
proc port_neighbours {bterm} {
  set found {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend found $inst
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] == [$iterm isInputSignal] || [$other getNet] eq "NULL"} {
        continue
      }
      foreach next [[$other getNet] getITerms] {
        if {[$next isInputSignal] == [$iterm isInputSignal] && [[[$next getInst] getMaster] isSequential]} {
          lappend found [$next getInst]
        }
      }
    }
  }
  return $found
}

set fabric_pins [pin_names {fab_*}]
set fabric_cells {}
foreach name $fabric_pins {
  lappend fabric_cells {*}[port_neighbours [$block findBTerm $name]]
}

# Logic that the port registers alone drive joins them, so that no path
# crosses the top row more than once.
set fenced [dict create]
foreach inst $fabric_cells {
  dict set fenced [$inst getName] 1
}
proc fed_by_fence {inst} {
  global fenced
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $fenced [[$driver getInst] getName]]} {
      return 0
    }
    incr inputs
  }
  return [expr {$inputs > 0}]
}
set frontier $fabric_cells
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        set load [$sink getInst]
        if {[dict exists $fenced [$load getName]] || [[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
          continue
        }
        if {[fed_by_fence $load]} {
          dict set fenced [$load getName] 1
          lappend fabric_cells $load
          lappend next $load
        }
      }
    }
  }
  set frontier $next
}

set fabric_cells [lsort -unique $fabric_cells]
set fabric_area 0.0
foreach inst $fabric_cells {
  set master [$inst getMaster]
  set fabric_area [expr {$fabric_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Room for hold repair. The fabric inputs have a minimum delay of 0 from the
# mean clock arrival, and the derates on a tree of some 500 ps take about
# 55 ps of hold from them at the fast corner. That is about five of the
# smallest buffers on every input, which repair must find beside the flops.
set fabric_inputs 0
foreach name $fabric_pins {
  if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
    incr fabric_inputs
  }
}
set hold_cells_per_input 5
lassign [master_size BUFx2_ASAP7_75t_R] hold_cell_width hold_cell_height
set hold_area [expr {$fabric_inputs * $hold_cells_per_input * $hold_cell_width * $hold_cell_height}]

# The fence holds the port stage and its hold cells at the placement
# density, and is at least as wide as the fabric pins.
set fence_bottom [expr {$north_strip_y + $engine_halo}]
set fence_top [expr {$die_height - $core_margin}]
set fence_width [expr {max(($fabric_area + $hold_area) / $place_density / ($fence_top - $fence_bottom),
  [llength $fabric_pins] / [pins_per_um $ver_pin_layers])}]
set fence_width [snap_up $fence_width $grid]
set fence_left [expr {floor(($die_width - $fence_width) / 2 / $grid) * $grid}]
set fence_right [expr {$fence_left + $fence_width}]

set region [odb::dbRegion_create $block fabric_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($fence_left * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
  [expr {round($fence_right * $dbu)}] [expr {round($fence_top * $dbu)}]
set group [odb::dbGroup_create $region fabric_ports]
foreach inst $fabric_cells {
  $group addInst $inst
}
puts [format "fabric port stage: %d cells, %.1f um2 and %.1f um2 for hold, fence %.3f to %.3f um" \
  [llength $fabric_cells] $fabric_area $hold_area $fence_left $fence_right]

# Pins. The fabric ports spread over the fence, commands and pixels over the
# west end of the spine, results over its east end, and clocks, resets, ring
# and scan over the middle of the south edge.
set west_pins [pin_names {cmd_* pix_*}]
set east_pins [pin_names {res_*}]
set south_pins [pin_names {core_clk core_rst_n ring_* scan_*}]

# Each window is twice the least span that holds its pins, which leaves the
# pin placer room to follow the cells.
set spine_middle [expr {($spine_y + $top_row_y) / 2}]
set west_span [expr {min($top_row_y - $spine_y, 2.0 * [llength $west_pins] / [pins_per_um $hor_pin_layers])}]
set east_span [expr {min($top_row_y - $spine_y, 2.0 * [llength $east_pins] / [pins_per_um $hor_pin_layers])}]
set south_span [expr {2.0 * [llength $south_pins] / [pins_per_um $ver_pin_layers]}]
set middle [expr {$die_width / 2}]

set_io_pin_constraint -pin_names $fabric_pins -region top:$fence_left-$fence_right
set_io_pin_constraint -pin_names $west_pins \
  -region left:[expr {$spine_middle - $west_span / 2}]-[expr {$spine_middle + $west_span / 2}]
set_io_pin_constraint -pin_names $east_pins \
  -region right:[expr {$spine_middle - $east_span / 2}]-[expr {$spine_middle + $east_span / 2}]
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[expr {$middle - $south_span / 2}]-[expr {$middle + $south_span / 2}]
place_pins -hor_layers $hor_pin_layers -ver_layers $ver_pin_layers \
  -min_distance $pin_pitch_tracks -min_distance_in_tracks

save_stage floorplan
report_stage floorplan
