# seacliff_me finish: fill, final checks, final database and DEF, timing on extracted wires

source [file join [file dirname [info script]] setup.tcl]

set clock_tree_built 1
load_stage routed {slow fast}

# Fill
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Final checks. Each one that finds a fault stops the stage, so that no
# final DEF or GDS is left behind for a layout that is known to be wrong.
set faults {}

drt::check_drc -output_file [report_file final_drc.rpt]
set drc_markers [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
puts "check drc: $drc_markers markers"
if {$drc_markers > 0} {
  lappend faults "$drc_markers router markers"
}

set antenna_nets [check_antennas -report_file [report_file final_antennas.rpt]]
puts "check antennas: $antenna_nets nets"
if {$antenna_nets > 0} {
  lappend faults "$antenna_nets antenna nets"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [report_file final_grid_$net.rpt]} message]} {
    puts "check grid $net: $message"
    lappend faults "grid $net"
  } else {
    puts "check grid $net: connected"
  }
}

if {[llength $faults]} {
  error "final checks failed: [join $faults {, }]"
}

# The database and the DEF are written before extraction, which drops the
# router's patches from the database.
save_stage final

# Timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $build final.spef]
write_spef $spef
read_spef $spef
report_stage final
report_clock_skew -digits 1 > [report_file final_clock_skew.rpt]
