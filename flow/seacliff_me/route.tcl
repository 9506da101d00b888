# seacliff_me routing: global route, repair on routed wires, detailed route

source [file join [file dirname [info script]] setup.tcl]

set clock_tree_built 1
load_stage cts {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set hold_margin 10

# Rounds against congestion go well past the router's early end. With cells
# in the middle channel its mouth needed some twenty, and the layout without
# them clears in one.
set congestion_rounds 100
global_route -congestion_iterations $congestion_rounds -congestion_report_file [report_file route_congestion.rpt] -verbose
estimate_parasitics -global_routing
with_test_inputs_free repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_iterations $congestion_rounds -verbose

# M1 stays with the cells' own pins
set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]

# Detailed routing has a thread count of its own
set route_threads $::env(THREADS)
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
proc route_in_detail {} {
  set_thread_count $::route_threads
  detailed_route -output_drc [report_file route_drc.rpt] {*}$::route_layers
  set_thread_count $::env(THREADS)
}
route_in_detail

# Hold and slew on extracted wires. Ends that extraction shows short of hold
# or over a limit are mended once more, and the nets of every new, resized
# or moved cell are routed again. Both modes are mended, since shift mode
# times the reset inputs, and every end under 12 ps is taken to 14 ps, as in
# the engine.
set spef [file join $build routed.spef]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
set limit_faults [with_test_inputs_free {expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}}]

proc worst_hold_of_modes {} {
  set worst [sta::worst_slack_cmd min]
  read_mode_constraints shift
  set worst [expr {min($worst, [sta::worst_slack_cmd min])}]
  read_mode_constraints func
  return [expr {$worst * 1e12}]
}
set routed_hold_floor 12
set routed_hold_margin 14
set routed_hold [worst_hold_of_modes]
puts [format "detailed route: hold %.1f ps in either mode, %d slew and capacitance faults" $routed_hold $limit_faults]

if {$routed_hold < $routed_hold_floor || $limit_faults > 0} {
  set block [ord::get_db_block]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  with_test_inputs_free repair_design
  repair_timing -hold -hold_margin $routed_hold_margin
  read_mode_constraints shift
  repair_timing -hold -hold_margin $routed_hold_margin
  read_mode_constraints func
  detailed_placement
  set rerouted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  puts "repair round: $rerouted nets routed again"
  global_route -end_incremental
  route_in_detail
}

check_placement -verbose
save_stage routed

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_stage routed
report_clock_skew -digits 1 > [report_file routed_clock_skew.rpt]
