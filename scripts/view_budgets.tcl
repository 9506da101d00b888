# Port budgets and mean clock arrival of a final top at SS, for the table of its model's arcs

source [file join [file dirname [info script]] .. flow seacliff_me setup.tcl]

proc fail {text} {
  puts "view_budgets FAIL: $text"
  exit 1
}

set engine_liberty $::env(VIEW_ARCS_ENGINE_LIB)
set spef $::env(VIEW_ARCS_SPEF)
set out $::env(VIEW_ARCS_OUT)
foreach file [list [file join $build final.odb] $spef $engine_liberty $sdc_file] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
file mkdir [file dirname $out]

# Rows of the table, with the constraints' own patterns: label, direction,
# patterns
set groups {
  {{``fab_fill_*`` inputs} input {fab_fill_valid fab_fill_data*}}
  {``fab_req_ready`` input {fab_req_ready}}
  {{``cmd_*``, ``pix_*`` inputs} input {cmd_valid cmd_data* pix_valid pix_data*}}
  {``res_ready`` input {res_ready}}
  {{``fab_req_*`` outputs} output {fab_req_valid fab_req_data*}}
  {``fab_fill_ready`` output {fab_fill_ready}}
  {{``cmd_ready``, ``pix_ready``} output {cmd_ready pix_ready}}
  {{``res_*`` outputs} output {res_valid res_data*}}
}

# The reader keeps the last clock's period, which is ring_clk's here, so the
# period is taken from the session instead
source [file join [file dirname [info script]] engine_budgets.tcl]
if {[catch {read_engine_budgets $sdc_file $groups} figures]} {
  fail $figures
}

# The constraints of the timing model, with the engine's SS model for every
# engine instance and the top's extraction (flow/seacliff_me/views.tcl)
source [file join [file dirname [info script]] views_sdc.tcl]
set sdc_file [views_sdc $sdc_file [file rootname $out]_views.sdc \
  {^\s*(set_driving_cell\s|set_case_analysis\s.*\mscan_en\M)}]
set liberty_files [cell_liberty SS]
lappend liberty_files $engine_liberty
set clock_tree_built 1
load_stage final
read_spef $spef

set period [get_property [get_clocks core_clk] period]
set mean [mean_clock_arrival core_clk]
if {$mean == 0} {
  fail "no register clock arrival of core_clk"
}

set channel [open $out w]
puts $channel "# Written by scripts/view_budgets.tcl from [file join $build final.odb] and $spef"
puts $channel [format "period\t%g\nuncertainty\t%g\nderate\t%g\nmean_clock_arrival\t%.3f" \
  $period [dict get $figures uncertainty] [dict get $figures derate] $mean]
foreach group $groups {
  lassign $group label direction patterns
  puts $channel [format "group\t%s\t%s\t%g\t%s" $direction $patterns [dict get $figures budgets $label] $label]
}
close $channel
puts [format "view_budgets: %s mean clock arrival of core_clk at SS %.1f ps" $design $mean]
