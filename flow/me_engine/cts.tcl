# me_engine clock tree, port budgets against the tree, setup and hold repair

source [file join [file dirname [info script]] setup.tcl]

load_stage placed {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree runs on M5 and M6, far below the platform's clock wire estimate
set_wire_rc -clock -layer M5

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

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
