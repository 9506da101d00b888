# Reading a level's DEF with the kit's LEF

proc read_layout {def_file {extra_lefs {}}} {
  if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
  } else {
    set platform $::env(FLOW_HOME)/platforms/asap7
  }
  if {![file exists $def_file]} {
    error "missing layout $def_file"
  }

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_32x46} {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef $extra_lefs {
    if {![file exists $lef]} {
      error "missing abstract $lef"
    }
    read_lef $lef
  }
  read_def $def_file
}
