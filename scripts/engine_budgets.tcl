# Engine port groups and the budgets that the engine's constraints give them.
# Sourced by scripts/port_budgets.tcl, which measures the groups on the final
# cluster, and by the engine's views, which write the budget timing model that
# the top's layout is timed with.

# Port groups, with the engine constraints' own patterns: label, direction,
# patterns
set port_groups {
  {{asg_cmd, asg_pix, req_ready, res_ready, cfg_invalidate} input
    {asg_cmd_valid asg_cmd_data* asg_pix_valid asg_pix_data* req_ready res_ready cfg_invalidate}}
  {fill_* input {fill_valid fill_tag* fill_beat* fill_data*}}
  {core_rst_n input {core_rst_n}}
  {{req_*, res_*} output {req_valid req_data* req_tag* res_valid res_data*}}
  {{asg_cmd_ready, asg_pix_ready, stat_*} output {asg_cmd_ready asg_pix_ready stat_*}}
  {fill_ready output {fill_ready}}
}

# The scan ports carry nothing in functional use
set unmeasured_ports {core_clk scan_en scan_in* scan_out*}

proc budget_option_value {words option} {
  set at [lsearch -exact $words $option]
  if {$at < 0} {
    return ""
  }
  return [lindex $words $at+1]
}

proc budget_record_constraint {command args} {
  switch $command {
    create_clock {
      dict set ::budget_reader_figures period [budget_option_value $args -period]
    }
    set_clock_uncertainty {
      if {"-setup" in $args} {
        dict set ::budget_reader_figures uncertainty [budget_option_value $args -setup]
      }
    }
    set_timing_derate {
      if {$args eq [list -late -cell_delay [lindex $args 2]]} {
        dict set ::budget_reader_figures derate [lindex $args 2]
      }
    }
    set_input_delay -
    set_output_delay {
      set budget [budget_option_value $args -max]
      if {$budget ne ""} {
        set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
        foreach pattern [lindex $args end] {
          dict set ::budget_reader_budgets $direction $pattern $budget
        }
      }
    }
  }
}

# Reads the engine's constraints in functional mode and returns a dict of
# period, uncertainty (setup), derate (late cell delay) and budgets (label to
# budget, one per group of groups). The constraints run in a safe interpreter
# of their own, where the timing commands only record their figures, so that
# the mode's branches and variables are followed as the tools follow them.
# Raises an error when a figure or a group's budget is missing or ambiguous.
proc read_engine_budgets {sdc groups} {
  set ::budget_reader_figures {}
  set ::budget_reader_budgets {}
  set reader [interp create -safe]
  $reader eval {
    set ::env(SIGNOFF_MODE) func
    proc unknown {args} {}
    proc source {file} {}
    proc at_mean_arrival {clock} {
      list -clock $clock
    }
    foreach command {get_ports get_clocks get_lib_cells} {
      proc $command {patterns} {
        return $patterns
      }
    }
  }
  foreach command {create_clock set_clock_uncertainty set_timing_derate set_input_delay set_output_delay} {
    $reader alias $command budget_record_constraint $command
  }
  set channel [open $sdc]
  set status [catch {$reader eval [read $channel]} message]
  close $channel
  interp delete $reader
  if {$status} {
    error "engine constraints unreadable: $message"
  }
  set result {}
  foreach figure {period uncertainty derate} {
    if {![dict exists $::budget_reader_figures $figure]
        || ![string is double -strict [dict get $::budget_reader_figures $figure]]} {
      error "no $figure in $sdc"
    }
    dict set result $figure [dict get $::budget_reader_figures $figure]
  }
  # Every pattern of a group must carry the same budget
  set budgets_by_group {}
  foreach group $groups {
    lassign $group label direction patterns
    set budgets {}
    foreach pattern $patterns {
      if {![dict exists $::budget_reader_budgets $direction $pattern]} {
        error "no $direction budget for $pattern in $sdc"
      }
      lappend budgets [dict get $::budget_reader_budgets $direction $pattern]
    }
    set budgets [lsort -unique -real $budgets]
    if {[llength $budgets] != 1} {
      error "group $label has several budgets ([join $budgets {, }])"
    }
    dict set budgets_by_group $label [lindex $budgets 0]
  }
  dict set result budgets $budgets_by_group
  return $result
}
