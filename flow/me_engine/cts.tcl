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
# 170 ps early). Their clock pins are taken off for the build and hung on
# the register tree afterwards.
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

# Each SRAM gets a buffer of its own beside the macro edge that carries its
# clock pin. It is fed from the tree above the nearest leaf buffer, at the
# first level that leaves the SRAM about $sram_clock_lead ps ahead of the
# registers at the slow corner. The SRAMs want 50 ps of hold on every input,
# and the current-block buffers take pixel data straight from the ports, so
# SRAMs clocked with the registers cost thousands of hold buffers, while
# their setup paths have 200 ps to spare.
#
# The bank pins sit at the far end of the pin channels, 84 um from the
# nearest row, and minimum-width M5 gave them 100 ps of slew at the typical
# corner, against a limit of 60. SRAM clock wires are routed 0.12 um wide,
# the first width that the layers' width tables allow above the minimum.
set sram_clock_lead 60
create_ndr -name sram_clock -width {M4:M5 0.12} -spacing {M4:M5 0.072}
set sram_clock_master [[ord::get_db] findMaster $clock_root_buffer]
set edge_step [expr {round(1.0 * $dbu)}]

set sram_buffers {}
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
  set buffer [odb::dbInst_create $block $sram_clock_master $name]
  set clock_net [odb::dbNet_create $block ${name}_net]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  assign_ndr -ndr sram_clock -net [$clock_net getName]
  lappend sram_buffers $buffer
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

# Taps move up the tree one level a round while an SRAM comes too late. The
# root buffer's own net is left alone, since twelve long branches there
# delayed the whole tree by 36 ps.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set target [expr {[register_arrival] - $sram_clock_lead}]
  set moved 0
  foreach buffer $sram_buffers pin $sram_clock_pins {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {[clock_arrival $pin] <= $target || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || [[[[$upper_driver getInst] findITerm A] getNet] getBTerms] ne ""} {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    incr moved
  }
  if {$moved == 0} {
    break
  }
}

estimate_parasitics -placement
set mean [register_arrival]
puts [format "sram clock: registers at %.1f ps" $mean]
foreach buffer $sram_buffers pin $sram_clock_pins {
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
