# me_engine routing: global route, repair on routed wires, detailed route

source [file join [file dirname [info script]] setup.tcl]

set clock_tree_built 1
load_stage cts {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_report_file [report_file route_congestion.rpt] -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -verbose

set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
detailed_route -output_drc [report_file route_drc.rpt] {*}$route_layers

# Hold and slew on extracted wires. At the fast corner extraction gave up to
# 11 ps less hold than the global route's estimate, and an inverter that
# setup repair had left on 97 um of wire came out 43 ps over its slew limit.
# Such ends are mended once more, and the nets of every new, resized or
# moved cell are routed again. Flat timing of a hierarchy can read hold
# inside a block 4 to 6 ps worse than the block alone, so ends with less
# than 12 ps are mended here, to 14 ps. Raised at the tree step instead, the
# margin cost 4,177 hold buffers.
set routed_hold_floor 12
set routed_hold_margin 14
set spef [file join $build routed.spef]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set routed_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "detailed route: hold %.1f ps, %d slew and capacitance faults" $routed_hold $limit_faults]

if {$routed_hold < $routed_hold_floor || $limit_faults > 0} {
  set block [ord::get_db_block]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -hold -hold_margin $routed_hold_margin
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
  detailed_route -output_drc [report_file route_drc.rpt] {*}$route_layers
}

check_placement -verbose
save_stage routed

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage routed
