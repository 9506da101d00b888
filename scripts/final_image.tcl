# Picture of the finished layout, routing included

source [file join $::env(FLOW) setup.tcl]
foreach lef $lef_files {
  read_lef $lef
}
read_def [file join $build final.def]
set images [file join $build images]
file mkdir $images

save_image -width 1600 [file join $images final.png]
