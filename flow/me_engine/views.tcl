# me_engine views for the top: the abstract, or the timing model of one corner

source [file join [file dirname [info script]] setup.tcl]

set view $::env(ENGINE_VIEW)
set views [file join $build views]
file mkdir $views

# Abstract: every layer that the engine uses is blocked over the whole outline,
# and the supply pins are the M6 straps.
if {$view eq "lef"} {
  load_stage routed
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
  exit
}

# Timing model. The driving cell of the engine's SDC would be counted into
# every arc of the model, and the scan enable's case analysis would leave the
# gated scan outputs without arcs, so the model is written from a copy
# without those lines.
set source_channel [open $sdc_file]
set lines [split [read $source_channel] \n]
close $source_channel
set sdc_file [file join $views ${design}_views.sdc]
set channel [open $sdc_file w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_case_analysis)\s}] \n]
close $channel

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output.
set liberty_files [corner_liberty $view]
set clock_tree_built 1
load_stage routed
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${design}_$view [file join $views ${design}_$view.lib]
puts "view $view: [file join $views ${design}_$view.lib]"
