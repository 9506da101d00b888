# seacliff_me views for chip integration: the abstract, or the timing model of one corner

source [file join [file dirname [info script]] setup.tcl]

set view $::env(TOP_VIEW)
set views $::env(TOP_VIEWS)
file mkdir $views

# Abstract: every layer that the top uses is blocked over the whole outline,
# and the supply pins are the bump sites on M9. They take the engine's cut
# into pieces of at most 10 um (scripts/split_supply_pins.py), which leaves
# each 10 um site whole.
if {$view eq "lef"} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_db [file join $build final.odb]
  set whole [file join $views ${design}_whole_pins.lef]
  write_abstract_lef -bloat_occupied_layers $whole
  puts [exec python3 [file join [file dirname [info script]] .. .. scripts split_supply_pins.py] \
    $whole [file join $views $design.lef] --layers M9 --piece 10]
  file delete $whole
  puts "view lef: [file join $views $design.lef]"
  exit
}

# Timing model, functional mode. The driving cell of the top's SDC would be
# counted into every arc, and scan_en held low would leave the gated scan
# outputs without arcs, so the model is written from a copy without those
# lines. scan_mode stays at 0, so the reset ports are timed through their
# synchronizers only.
source [file join [file dirname [info script]] .. .. scripts views_sdc.tcl]
set sdc_file [views_sdc $sdc_file [file join $views ${design}_views.sdc] \
  {^\s*(set_driving_cell\s|set_case_analysis\s.*\mscan_en\M)}]

# One corner a session, with the engine's model of that corner for every
# engine instance and the top's own extraction
set engine_views $::env(ENGINE_VIEWS)
set liberty_files [cell_liberty $view]
lappend liberty_files [file join $engine_views ${engine_master}_$view.lib]
set clock_tree_built 1
load_stage final
read_spef [file join $build final.spef]
write_timing_model -library_name ${design}_$view [file join $views ${design}_$view.lib]
puts "view $view: [file join $views ${design}_$view.lib]"
