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

# Engine pins and their top nets, from which the engine's and the top's
# parasitics are joined before the timing sessions
if {[info exists ::env(FLAT_BOUNDARY)]} {
  set table [open $::env(FLAT_BOUNDARY) w]
  set count 0
  foreach engine $engines {
    set instance [get_full_name $engine]
    foreach pin [get_pins -of_objects $engine] {
      set net [get_nets -quiet -of_objects $pin]
      set name -
      set pins 0
      if {[llength $net]} {
        set name [get_full_name $net]
        set pins [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
      }
      set direction [expr {[get_property $pin direction] eq "input" ? "I" : "O"}]
      puts $table [join [list $instance [string range [get_full_name $pin] [string length $instance/] end] $direction $name $pins] \t]
      incr count
    }
  }
  close $table
  puts "flat_timing boundary: $count engine pins of [llength $engines] engines"
  exit 0
}

proc annotation_report {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\s*(.*?)\s*Found (\d+) partially unannotated drivers\.\s*(.*)$} $text \
      -> count unannotated partial_count partial]} {
    verdict FAIL "no parasitic annotation report"
  }
  set unannotated [split [string trim $unannotated] \n]
  set partial [split [string trim $partial] \n]
  if {[llength $unannotated] != $count || [llength $partial] != $partial_count} {
    verdict FAIL "parasitic annotation report not understood"
  }
  return [list [lmap name $unannotated { string trim $name }] [lmap name $partial { string trim $name }]]
}

proc unannotated_drivers {} {
  llength [lindex [annotation_report] 0]
}

# Parasitics: the top's own nets, with the nets across the engines' edges
# joined, then each engine's inner nets at its instance path. One extraction
# serves both corners, as in the sign-off command.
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

# Every driver with a load must have parasitics. A driver without loads is
# named by its level, cell and pin.
lassign [annotation_report] unannotated partial
set engine_names [lmap engine $engines { get_full_name $engine }]
set loaded {}
set unloaded [dict create]
foreach name $unannotated {
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {[llength $net]} {
    sta::redirect_string_begin
    report_net $net
    if {![regexp {Number of loads: (\d+)} [sta::redirect_string_end] -> loads]} {
      verdict FAIL "no load count for the net of $name"
    }
  }
  if {$loads} {
    lappend loaded $name
    continue
  }
  set level top
  foreach engine $engine_names {
    if {[string first $engine/ [get_full_name $pin]] == 0} {
      set level engine
    }
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} port
  dict incr unloaded "$level $cell/$port"
}
puts "drivers without parasitics and without loads, by level, cell and pin:"
dict for {kind count} $unloaded {
  puts [format "  %5d  %s" $count $kind]
}
if {[llength $loaded]} {
  verdict FAIL "[llength $loaded] loaded nets without parasitics, such as [lrange $loaded 0 4]"
}
if {[llength $partial]} {
  verdict FAIL "[llength $partial] drivers with parasitics that miss some loads, such as [lrange $partial 0 4]"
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
lappend figures "no loaded net without parasitics, $before drivers without loads or parasitics"
verdict [expr {$failed ? "FAIL" : "PASS"}] "worst slack [join $figures {, }]"
