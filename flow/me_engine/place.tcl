# me_engine placement: global placement, scan chains by location, legal placement

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan enable is held constant in every mode, so repair would buffer it
# blindly: it gets its own tree once the flops are placed.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]

# Chains follow the first placement, so stitching adds little wire
set flops [stitch_scan_chains $scan_chain_count scan_in scan_out $scan_band \
  $synchronizer_first_stages $scan_output_gate [file join $build scan_chains.txt]]
puts "scan chains: $scan_chain_count over $flops flops"

set buffers [buffer_tree scan_en $scan_buffer $scan_enable_fanout]
puts "scan enable tree: $buffers buffers"

buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage placed
report_stage placed
require_sound_stage placed

# Trial global route, for the congestion figures only; nothing is saved
global_route -allow_congestion -verbose -congestion_report_file [report_file placed_congestion.rpt]
