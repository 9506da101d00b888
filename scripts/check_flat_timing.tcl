# Flat timing of the cluster: the top's netlist with every engine's netlist and parasitics

set platform $::env(FLOW_HOME)/platforms/asap7
set top_netlist $::env(FLAT_TOP_NETLIST)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set engine_spef $::env(FLAT_ENGINE_SPEF)
set top_cell $::env(FLAT_TOP)
set engine_cell $::env(FLAT_ENGINE)
set sdc_file constraints/seacliff_me.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc_file $::env(FLAT_SDC)
}
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set engine_count 8

# One corner a session, as the sign-off command times them: with both loaded,
# a cell's delay at one corner can take the other's parasitics or latency.
set corner slow
if {[info exists ::env(FLAT_CORNER)]} {
  set corner $::env(FLAT_CORNER)
}

proc verdict {status text} {
  puts "flat_timing $status: $::mode $::corner, $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

set corner_process [dict create slow SS fast FF]
if {![dict exists $corner_process $corner]} {
  verdict FAIL "unknown corner $corner"
}
set process [dict get $corner_process $corner]

set missing {}
foreach file [list $top_netlist $engine_netlist $top_spef $engine_spef $sdc_file] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  verdict FAIL "missing [join $missing {, }]"
}

# Libraries of the corner. The SRAMs have a typical view only.
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_220122.lib.gz]
  }
  lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_32x46} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach liberty $libraries {
  if {[catch {read_liberty $liberty} message]} {
    verdict FAIL "library unreadable: $message"
  }
}

# The engine's netlist is read before the top, so that its instances link
# to the netlist and not to an abstract
if {[catch {
  read_verilog $engine_netlist
  read_verilog $top_netlist
  link_design $top_cell
} message]} {
  verdict FAIL "netlists do not link: $message"
}

set engines [get_cells -hierarchical -filter "ref_name == $engine_cell"]
if {[llength $engines] != $engine_count} {
  verdict FAIL "[llength $engines] engine instances linked, not $engine_count"
}

proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    verdict FAIL "no parasitic annotation report"
  }
  return $count
}

# Parasitics: the top's own nets, then each engine's at its instance path.
# One extraction serves both corners, as in the sign-off command.
set parasitics [list $top_cell $top_spef]
foreach engine $engines {
  lappend parasitics [get_full_name $engine] $engine_spef
}
set before [unannotated_drivers]
foreach {path spef} $parasitics {
  if {$path eq $top_cell} {
    set status [catch {read_spef $spef} message]
  } else {
    set status [catch {read_spef -path $path $spef} message]
  }
  if {$status} {
    verdict FAIL "parasitics of $path unreadable: $message"
  }
  set after [unannotated_drivers]
  if {$after >= $before} {
    verdict FAIL "parasitics annotate nothing in $path"
  }
  set before $after
}

# The port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  verdict FAIL "constraints unreadable: $message"
}
set_propagated_clock [all_clocks]

# Reports
if {[info exists ::env(FLAT_REPORT)]} {
  set report $::env(FLAT_REPORT)
  report_parasitic_annotation -report_unannotated > $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
}

# A corner without a single timed path is as much a fault as a negative slack
set figures {}
set failed 0
foreach {check min_max} {setup max hold min} {
  set slack [sta::worst_slack_cmd $min_max]
  if {abs($slack) > 1e-6} {
    lappend figures "$check $corner no timed path"
    set failed 1
    continue
  }
  set slack_ps [expr {$slack * 1e12}]
  lappend figures [format "%s %s %.1f ps" $check $corner $slack_ps]
  if {$slack_ps < 0} {
    set failed 1
  }
}
lappend figures "$before drivers without parasitics"
verdict [expr {$failed ? "FAIL" : "PASS"}] "worst slack [join $figures {, }]"
