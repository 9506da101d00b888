# Engine port budgets against the final cluster's flat timing, slow corner, functional mode

set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}

proc fail {text} {
  puts "port_budgets FAIL: $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set top_cell [setting PORT_TOP seacliff_me]
set engine_cell [setting PORT_ENGINE me_engine]
set top_netlist [setting PORT_TOP_NETLIST]
set engine_netlist [setting PORT_ENGINE_NETLIST]
set top_spef [setting PORT_TOP_SPEF]
set engine_spef [setting PORT_ENGINE_SPEF]
set top_sdc [setting PORT_TOP_SDC constraints/seacliff_me.sdc]
set engine_sdc [setting PORT_ENGINE_SDC constraints/me_engine.sdc]
set source_text [setting PORT_SOURCE "$top_netlist and $engine_netlist"]
set command_text [setting PORT_COMMAND "make port-budgets"]
set title_text [setting PORT_TITLE "Engine port budgets on the final cluster"]
set doc_file ""
if {[info exists ::env(PORT_DOC)]} {
  set doc_file $::env(PORT_DOC)
}
set engine_count 8

foreach file [list $top_netlist $engine_netlist $top_spef $engine_spef $top_sdc $engine_sdc] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Port groups and the reader of the engine's budgets
source [file join [file dirname [info script]] engine_budgets.tcl]

# A test case may change the groups
if {[info exists ::env(PORT_EDIT)] && $::env(PORT_EDIT) ne ""} {
  source $::env(PORT_EDIT)
}

# Libraries of the slow corner. The SRAMs have a typical view only.
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*]
    if {[llength $found] != 1} {
      fail "[llength $found] libraries of $group $flavor at SS in $platform/lib/NLDM, not 1"
    }
    lappend libraries {*}$found
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_32x46} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach liberty $libraries {
  if {![file exists $liberty]} {
    fail "missing library $liberty"
  }
  if {[catch {read_liberty $liberty} message]} {
    fail "library unreadable: $message"
  }
}

# The engine's netlist is read first, so that the top's instances link to it
if {[catch {
  read_verilog $engine_netlist
  read_verilog $top_netlist
  link_design $top_cell
} message]} {
  fail "netlists do not link: $message"
}

set engines {}
for {set index 0} {$index < $engine_count} {incr index} {
  set engine [get_cells -quiet u_engine$index]
  if {[llength $engine] != 1 || [get_property $engine ref_name] ne $engine_cell} {
    fail "no engine u_engine$index in $top_netlist"
  }
  lappend engines u_engine$index
}
set linked [llength [get_cells -hierarchical -filter "ref_name == $engine_cell"]]
if {$linked != $engine_count} {
  fail "$linked engine instances, not $engine_count"
}

# Pins of each engine by group. Every pattern must match on every engine, and
# every port outside the scan chains must fall in exactly one group.
set group_pins {}
foreach engine $engines {
  set matched {}
  set strays {}
  foreach pin [get_pins $engine/*] {
    set port [get_property $pin name]
    set groups {}
    foreach group $port_groups {
      lassign $group label direction patterns
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          lappend groups $label
          dict set matched $label $pattern 1
          if {[get_property $pin direction] ne $direction} {
            fail "$engine/$port is an [get_property $pin direction], but group $label holds ${direction}s"
          }
          dict lappend group_pins [list $engine $label] $pin
          break
        }
      }
    }
    if {[llength $groups] > 1} {
      fail "$engine/$port falls in the groups [join $groups {, }]"
    }
    if {![llength $groups] && 1 ni [lmap pattern $unmeasured_ports {string match $pattern $port}]} {
      lappend strays $port
    }
  }
  foreach group $port_groups {
    lassign $group label direction patterns
    foreach pattern $patterns {
      if {![dict exists $matched $label $pattern]} {
        fail "group $label: $pattern matches no pin of $engine"
      }
    }
  }
  if {[llength $strays]} {
    fail "[llength $strays] ports of $engine are in no group ([join [lrange $strays 0 4] {, }])"
  }
}

# Engine budgets, from the engine's constraints in functional mode
if {[catch {read_engine_budgets $engine_sdc $port_groups} engine_figures]} {
  fail $engine_figures
}
set period [dict get $engine_figures period]
set uncertainty [dict get $engine_figures uncertainty]
set derate [dict get $engine_figures derate]
set group_budgets [dict get $engine_figures budgets]

proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "no parasitic annotation report"
  }
  return $count
}

# Parasitics of the top, then of each engine at its instance
set before [unannotated_drivers]
foreach path [concat $top_cell $engines] {
  if {$path eq $top_cell} {
    set status [catch {read_spef $top_spef} message]
  } else {
    set status [catch {read_spef -path $path $engine_spef} message]
  }
  if {$status} {
    fail "parasitics of $path unreadable: $message"
  }
  set after [unannotated_drivers]
  if {$after >= $before} {
    fail "parasitics annotate nothing in $path"
  }
  set before $after
}

# The top's constraints in functional mode, with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $top_sdc} message]} {
  fail "top constraints unreadable: $message"
}
set_propagated_clock [all_clocks]

set top_period [get_property [get_clocks core_clk] period]
if {abs($top_period - $period) > 0.01} {
  fail "core_clk has a period of $top_period ps in $top_sdc and $period ps in $engine_sdc"
}

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Mean clock arrival of each engine's registers, midway between early and
# late, without the SRAMs and clock gates, as the sign-off command's SDC
# helper counts it
set register_arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set instance [$pin instance]
  if {[get_property $instance is_macro] || [get_property $instance is_clock_gate]} {
    continue
  }
  set engine [lindex [split [get_full_name $pin] /] 0]
  if {$engine ni $engines} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![timed $late] || ![timed $early]} {
    continue
  }
  dict lappend register_arrivals $engine [expr {($early + $late) / 2.0}]
}
set mean_arrivals {}
foreach engine $engines {
  if {![dict exists $register_arrivals $engine]} {
    fail "no clocked register in $engine"
  }
  set arrivals [dict get $register_arrivals $engine]
  dict set mean_arrivals $engine [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Outside time of every pin, in the engine budget's terms. An input takes the
# latest arrival at the engine's own cells on the port's net. An output takes
# the required time at the engine's driver, turned into the output delay that
# gives the same required time in the engine's own timing.
proc outside_time {pin engine direction} {
  set net [get_nets -quiet [get_full_name $pin]]
  if {[llength $net] != 1 || [get_full_name $net] ne [get_full_name $pin]} {
    return ""
  }
  set cells [get_pins -quiet -of_objects $net -filter "direction == $direction && is_hierarchical == 0"]
  set times {}
  foreach cell_pin $cells {
    set domains [get_property $cell_pin clock_domains]
    if {[llength $domains] && [lmap clock $domains {get_name $clock}] ne "core_clk"} {
      fail "[get_full_name $cell_pin] is timed on [lmap clock $domains {get_name $clock}], not core_clk alone"
    }
    if {$direction eq "input"} {
      set time [get_property $cell_pin arrival_max]
    } else {
      set time [get_property $cell_pin required_max]
    }
    if {[timed $time]} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  set mean [dict get $::mean_arrivals $engine]
  if {$direction eq "input"} {
    return [expr {[tcl::mathfunc::max {*}$times] - $mean}]
  }
  return [expr {$::period - $::uncertainty + $mean - [tcl::mathfunc::min {*}$times]}]
}

# Worst of each group, on each engine and over all
set worst {}
set engine_worst {}
foreach group $port_groups {
  lassign $group label direction patterns
  set pin_count 0
  set timed_count 0
  foreach engine $engines {
    foreach pin [dict get $group_pins [list $engine $label]] {
      incr pin_count
      set time [outside_time $pin $engine $direction]
      if {$time eq ""} {
        continue
      }
      incr timed_count
      if {![dict exists $engine_worst $label $engine] || $time > [dict get $engine_worst $label $engine]} {
        dict set engine_worst $label $engine $time
      }
      if {![dict exists $worst $label] || $time > [lindex [dict get $worst $label] 0]} {
        dict set worst $label [list $time $engine [get_property $pin name]]
      }
    }
    if {![dict exists $engine_worst $label $engine]} {
      fail "group $label has no timed pin on $engine"
    }
  }
  dict set worst $label [concat [dict get $worst $label] $timed_count $pin_count]
}

# Proposal: the worst plus 10% or 30 ps, whichever is larger, rounded up to 10 ps
proc proposed_budget {measured} {
  set margin [expr {max(0.1 * $measured, 30.0)}]
  expr {10 * int(ceil(($measured + $margin) / 10.0))}
}

proc inside_time {budget} {
  expr {($::period - $budget - $::uncertainty) / $::derate}
}

# Tables
set rows {}
set proposals {}
set over {}
foreach group $port_groups {
  lassign $group label direction patterns
  lassign [dict get $worst $label] measured engine port timed_count pin_count
  set budget [dict get $group_budgets $label]
  set slack [expr {$budget - $measured}]
  if {$slack < 0} {
    lappend over $label
  }
  set proposal [proposed_budget $measured]
  lappend rows [list $label $direction [format %.0f $budget] [format %.1f $measured] $engine $port \
    [format %+.1f $slack] "$timed_count of $pin_count"]
  lappend proposals [list $label [format %.1f $measured] [format %.1f [expr {$proposal - $measured}]] $proposal \
    [format %.0f [inside_time $proposal]] [format %.0f [inside_time $budget]]]
}

set header {{Port group} Direction {Engine budget (ps)} {Worst measured (ps)} Engine {Worst pin} {Slack against budget (ps)} {Pins timed}}
set proposal_header {{Port group} {Worst measured (ps)} {Margin (ps)} {Proposed budget (ps)} {Inside time left (ps)} {Inside time now (ps)}}
set engine_header [concat {{Port group}} $engines]
set engine_rows [list [concat {{Mean register clock arrival}} [lmap engine $engines {format %.1f [dict get $mean_arrivals $engine]}]]]
foreach group $port_groups {
  set label [lindex $group 0]
  lappend engine_rows [concat [list $label] [lmap engine $engines {format %.1f [dict get $engine_worst $label $engine]}]]
}

proc print_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  foreach row [concat [list $header] $rows] {
    puts [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]
  }
  puts ""
}

puts ""
puts "Engine port budgets at SS, func, on $source_text"
puts ""
print_table $header $rows
print_table $proposal_header $proposals
print_table $engine_header $engine_rows

proc list_table {title header rows} {
  set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      if {[regexp {[*_]} $cell] && ![string is double $cell]} {
        set cell "``$cell``"
      }
      lappend lines [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  lappend lines ""
  return $lines
}

if {$doc_file ne ""} {
  set text [list \
    ".. Generated by scripts/port_budgets.tcl ($command_text) from $source_text. Do not edit." \
    "" \
    ".. rubric:: $title_text" \
    "" \
    "The engine's constraints give the top a share of the cycle at each port" \
    "group, counted from the engine's mean clock arrival at its registers. These" \
    "tables compare every share with what the final cluster uses, from flat" \
    "timing of the cluster at SS in functional mode." \
    "" \
    "We time the top's netlist with each engine's own netlist and parasitics," \
    "as the flat timing check does, and not with the engine's timing model. The" \
    "model folds the engine's clock tree into its arcs and shows no register" \
    "arrivals, while the flat timing has every engine's registers on the top's" \
    "tree, whose latency differs from engine to engine. Each engine is therefore" \
    "measured from its own mean, which is the midpoint of early and late arrival" \
    "at every rising-edge register other than SRAMs and clock gates, as the" \
    "sign-off command's SDC helper takes it." \
    "" \
    "An input is measured by its latest arrival at the engine's own cells on the" \
    "port's net, less that mean. An output is measured by the required time at" \
    "the engine's driver of the port, turned into the output delay that gives" \
    "the same required time in the engine's own timing (period + mean -" \
    "uncertainty - required). Both count the engine's short wire between its pin" \
    "and that cell as outside. An input's launch clock also keeps its late derate" \
    "on the clock path that it shares with the engine, where the mean is a" \
    "midpoint. Both effects err to the safe side. A pin without a path in the core" \
    "clock domain (a constant, or an input that no cell reads) is not timed." \
    "" \
  ]
  lappend text {*}[list_table "Worst outside time against the engine's budget" $header $rows]
  lappend text \
    "A negative slack means that the top takes more of the cycle than the engine" \
    "was signed off for. Flat timing then passes only where the engine's own path" \
    "is shorter than its budget allows, and a later engine layout may lose that." \
    "" \
    "The proposed budget is the worst measured plus 10% or 30 ps, whichever is" \
    "larger, rounded up to 10 ps. The inside time is what a budget leaves the" \
    "engine, (period - budget - uncertainty) / derate, here with a period of" \
    [format "%g ps, an uncertainty of %g ps and a derate of %g from the engine's constraints." $period $uncertainty $derate] \
    "" \
    "The top is placed and repaired against a slow-corner model of the engine" \
    "whose arcs hold every port to its group's budget less 10 ps (the budget" \
    "model, scripts/budget_model.py). Those 10 ps are the margin that covers the" \
    "top's movement between its repair and the extracted layout, and between one" \
    "build of the top and the next. The 10% or 30 ps of the proposal cover the" \
    "engine's own port paths, which the engine's layout may change." \
    ""
  lappend text {*}[list_table "Proposed budgets" $proposal_header $proposals]
  lappend text {*}[list_table "Mean clock arrival and worst outside time by engine (ps)" $engine_header $engine_rows]
  lappend text \
    "Hold, the fast corner and shift mode are not measured here, and neither" \
    "are the scan ports, which carry nothing in functional use."
  set channel [open $doc_file w]
  puts $channel [join $text \n]
  close $channel
  puts "wrote $doc_file"
}

if {[llength $over]} {
  set summary "[llength $over] over budget ([join $over {; }])"
} else {
  set summary "none over budget"
}
puts "port_budgets DONE: [llength $port_groups] groups on [llength $engines] engines, $summary"
