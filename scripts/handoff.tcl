# Hand-off views of one level: the final netlist, and an SDC per mode written
# out resolved, so that an integrator's timer reads it without the helpers
# that the project's constraints source

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_DIR)
source [file join $::env(FLOW) setup.tcl]

set clock_tree_built 1
read_libraries
read_db [file join $build final.odb]
write_verilog [file join $out $level.v]

foreach mode {func shift} {
  read_constraints $mode
  write_sdc -no_timestamp [file join $out ${level}_$mode.sdc]
  puts "handoff $level $mode: [file join $out ${level}_$mode.sdc]"
}
