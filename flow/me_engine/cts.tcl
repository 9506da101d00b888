# me_engine clock tree, port budgets against the tree, setup and hold repair

source [file join [file dirname [info script]] setup.tcl]

load_stage placed {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The scan enable tree gives its buffers and their nets one name, which a
# netlist reader takes for a clash. Its nets take a suffix here.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# The tree runs on M5 and M6, far below the platform's clock wire estimate
set_wire_rc -clock -layer M5

# Left on the clock net, the SRAMs would get a tree of their own that the
# builder balances apart from the registers (the current-block buffers came
# 170 ps early). Their clock pins are taken off for the build and given
# branches of their own afterwards.
set sram_clock_pins {}
foreach master $macro_masters {
  foreach inst [macros_of $master] {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable

# A leaf buffer of the register tree with no clock gate above it
proc ungated_leaf {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    if {[$net getBTerms] ne ""} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [ungated_leaf $inst]} {
    lappend leaves $inst
  }
}

# The first row point below (x, y), for a pin that lies beside a pin
# channel, where there are no rows
proc row_point_below {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || [$box yMin] > $y} {
      continue
    }
    if {$best eq "" || [$box yMax] > [lindex $best 1]} {
      set best [list $x [expr {min($y, [$box yMax] - 1)}]]
    }
  }
  return $best
}

# SRAM clock branches. Each SRAM gets a tap buffer on the register tree and a
# pin buffer beside the macro edge that holds its clock pin. The tap starts
# at the nearest leaf buffer and climbs the tree until the SRAM is clocked
# about $sram_clock_lead ps ahead of the registers at the slow corner, because
# every SRAM input wants 50 ps of hold and the current-block buffers take
# pixel data straight from the ports. Their setup paths have 200 ps to spare.
# Hung on the tree without a tap buffer, the long branches spread the
# registers' arrivals from 28 to 51 ps.
#
# The bank pins sit at the far end of the pin channels, 84 um from the
# nearest row, where minimum-width M5 gave them 100 ps of slew at the typical
# corner. The branches run on M5 0.12 um wide, the first width that its width
# table allows above the minimum. M4 keeps its own width, since a wide M4
# wire shorted to a tag SRAM's pin obstruction.
set sram_clock_lead 60
create_ndr -name sram_clock -width {M5 0.12} -spacing {M5 0.072}
set tap_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set pin_master [[ord::get_db] findMaster $clock_root_buffer]
set edge_step [expr {round(1.0 * $dbu)}]

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  assign_ndr -ndr sram_clock -net $name
  return $net
}

set tap_buffers {}
foreach pin $sram_clock_pins {
  set inst [$pin getInst]
  set box [$inst getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $edge_step}]
  } else {
    set x [expr {[$box xMax] + $edge_step}]
  }
  lassign [row_point_below $x $pin_y] x y

  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set branch_net [new_clock_net ${name}_branch]
  set pin_net [new_clock_net ${name}_net]

  set tap_buffer [odb::dbInst_create $block $tap_master ${name}_tap]
  [$tap_buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$tap_buffer findITerm Y] connect $branch_net
  $tap_buffer setLocation {*}[$nearest getLocation]
  $tap_buffer setPlacementStatus PLACED
  lappend tap_buffers $tap_buffer

  set pin_buffer [odb::dbInst_create $block $pin_master $name]
  [$pin_buffer findITerm A] connect $branch_net
  [$pin_buffer findITerm Y] connect $pin_net
  $pin connect $pin_net
  $pin_buffer setLocation $x $y
  $pin_buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

set clock_tree_built 1
read_constraints

proc clock_arrival {iterm} {
  get_property [get_pins [regsub -all {\\} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {}]] arrival_max_rise
}

proc register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$sum / $count}
}

# Taps climb one level a round, each to the place of its new driver
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set target [expr {[register_arrival] - $sram_clock_lead}]
  set moved 0
  foreach buffer $tap_buffers pin $sram_clock_pins {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {[clock_arrival $pin] <= $target || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[$upper getFirstOutput] eq "NULL"} {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    $buffer setLocation {*}[[$driver getInst] getLocation]
    incr moved
  }
  if {$moved == 0} {
    break
  }
  detailed_placement
}

estimate_parasitics -placement
set mean [register_arrival]
puts [format "sram clock: registers at %.1f ps" $mean]
foreach buffer $tap_buffers pin $sram_clock_pins {
  puts [format "sram clock: %s from %s, %.1f ps ahead" [[$pin getInst] getName] \
    [[[$buffer findITerm A] getNet] getName] [expr {$mean - [clock_arrival $pin]}]]
}

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Shift mode adds the hold checks of the scan paths, which functional mode
# leaves out under scan_en = 0
read_constraints shift
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
read_constraints

detailed_placement
check_placement -verbose
estimate_parasitics -placement
save_stage cts
report_stage cts
