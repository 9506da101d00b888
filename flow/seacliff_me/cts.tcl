# seacliff_me clock tree, port budgets against the tree, setup and hold repair

source [file join [file dirname [info script]] setup.tcl]

load_stage placed {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Buffers and their nets that share a name clash in the netlist readers
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# The trunk runs on M5 to M7, far below the platform's clock wire estimate
set_wire_rc -clock -layer M5

# The engines' models give their own tree as insertion delay on core_clk
# (about 245 ps at the slow corner), so the builder feeds the engine pins
# that much ahead of the top's registers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable
detailed_placement

set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Clock arrivals at the top's registers and at the engines
proc pin_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {$clocks ne "" && [get_property [lindex $clocks 0] name] eq $clock} {
      set sum [expr {$sum + [pin_arrival $pin]}]
      incr count
    }
  }
  expr {$sum / $count}
}

set core_mean [register_arrival core_clk]
puts [format "clock tree: core registers at %.1f ps, ring registers at %.1f ps" $core_mean [register_arrival ring_clk]]
foreach inst [macros_of $engine_master] {
  puts [format "clock tree: %s clock pin %.1f ps ahead" [$inst getName] \
    [expr {$core_mean - [pin_arrival [get_pins [$inst getName]/core_clk]]}]]
}

set hold_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Shift mode adds the hold checks of the scan paths, which functional mode
# leaves out under scan_en = 0
read_mode_constraints shift
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
read_mode_constraints func

detailed_placement
check_placement -verbose
estimate_parasitics -placement
save_stage cts
report_stage cts
report_clock_skew -digits 1 > [report_file cts_clock_skew.rpt]
