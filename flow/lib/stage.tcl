# Reading, saving and reporting the design between stages

# The slow corner alone, or with the fast one for hold
proc read_libraries {{corners slow}} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  if {$corners eq "slow"} {
    foreach liberty $::liberty_files {
      read_liberty $liberty
    }
    return
  }
  define_corners {*}$corners
  foreach liberty $::liberty_files {
    read_liberty -corner slow $liberty
  }
  foreach liberty $::hold_liberty_files {
    read_liberty -corner fast $liberty
  }
}

# Constraints of one mode. Behind a built tree the clocks are propagated and
# the port budgets count from the tree's mean arrival.
proc read_constraints {{mode func}} {
  set_dont_use $::dont_use_cells
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::sdc_file
  unset ::env(SIGNOFF_MODE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
}

proc load_stage {name {corners slow}} {
  read_libraries $corners
  read_db [file join $::build $name.odb]
  read_constraints
}

proc save_stage {name} {
  global_connect
  write_db [file join $::build $name.odb]
  write_def [file join $::build $name.def]
}

proc report_file {name} {
  file mkdir [file join $::build reports]
  return [file join $::build reports $name]
}

# Timing, area and cell counts of a stage (taps, fill and decap left out),
# and one line for the run table
proc report_stage {name} {
  set report [report_file $name.rpt]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
  report_design_area >> $report

  set setup_wns [sta::worst_slack_cmd max]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set area 0.0
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
    if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
      incr flops
    }
  }
  set slvt_share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}]

  set summary [format "%-10s setup_wns %8.1f ps  tns %10.1f ps  hold_wns %7.1f ps  cells %6d  flops %5d  area %8.1f um2  slvt %4.1f%%" \
    $name [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold_wns * 1e12}] $cells $flops $area $slvt_share]
  puts $summary
  set channel [open [report_file $name.summary] w]
  puts $channel $summary
  close $channel
}

# A stage that leaves an endpoint or port untimed, an instance off its legal
# site, or a supply shape off the grid stops the flow here.
proc require_sound_stage {name} {
  set report [report_file $name.setup_check.rpt]
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
  set channel [open $report]
  set gaps [string trim [read $channel]]
  close $channel
  if {$gaps ne ""} {
    error "$name: constraints leave gaps, see $report"
  }
  check_placement -verbose
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "$name: every endpoint timed, placement legal, supplies joined"
}
