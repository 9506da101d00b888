# me_engine routing: global route, repair on routed wires, detailed route, fill

source [file join [file dirname [info script]] setup.tcl]

set clock_tree_built 1
load_stage cts {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_report_file [report_file route_congestion.rpt] -verbose
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -verbose

detailed_route -output_drc [report_file route_drc.rpt] -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

filler_placement $fill_cells
check_placement -verbose
save_stage routed

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage routed
