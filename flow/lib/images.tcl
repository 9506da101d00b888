# Pictures of the placed layout: cells and macros, placement density, and
# the congestion of a trial global route

source [file join $::env(FLOW) setup.tcl]
foreach lef $lef_files {
  read_lef $lef
}
read_def [file join $build placed.def]
set images [file join $build images]
file mkdir $images

# The first picture starts the viewer, which the heat maps need
save_image -width 1600 [file join $images placed.png]

gui::set_heatmap Placement rebuild
save_image -width 1600 -display_option {{Heat Maps/Placement Density} true} [file join $images placed_density.png]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
gui::set_heatmap Routing rebuild
save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} [file join $images placed_congestion.png]
