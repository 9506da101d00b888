# me_engine: settings shared by every stage

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set sdc_file constraints/me_engine.sdc

set flow_lib [file join [file dirname [info script]] .. lib]
source $flow_lib/stage.tcl
source $flow_lib/macros.tcl
source $flow_lib/scan.tcl

set_thread_count $::env(THREADS)

# Libraries
set bank_master fakeram_256x128
set current_master fakeram7_64x256
set tag_master fakeram_32x46
set macro_masters [list $bank_master $current_master $tag_master]

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform/lef/$macro.lef
}

# Liberty by corner: the slow one for setup, the fast one for hold. The
# SRAMs have a typical view only, which both corners take.
proc corner_liberty {corner} {
  set files {}
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_211120.lib.gz \
        $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_220122.lib.gz]
    }
    lappend files {*}[glob $::platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_*.lib]
  }
  foreach macro $::macro_masters {
    lappend files $::platform/lib/NLDM/$macro.lib
  }
  return $files
}
set liberty_files [corner_liberty SS]
set hold_liberty_files [corner_liberty FF]

# Weak cells crowd pin access, and flops without a scan twin of the same
# polarity stay out, as in synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Outline
set target_utilization 0.55

# Placement, the clock tree and repair grew the cell area from 6,599 um2
# (synthesized, with scan flops and taps) to 7,571 um2 in the fifth whole
# sign-off run, and the target is for the routed engine.
set routed_growth 1.147
set pin_channel 10.0

# Seacliff-ME 64's engine has wider pin channels, which carry the bank data
# that the array reads every cycle, and which widen the engine, so that the
# top stays near 2:1 around the taller engine
if {$design eq "me_engine_64"} {
  set pin_channel 13.0
}
set core_margin 1.08
set macro_halo 1.0
set macro_pin_layer M4
set site asap7sc7p5t

# Taps and fill
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# Pins and routing
set pin_layer M5
set side_pin_layer M4
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.65

# Clock tree and repair
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set hold_margin 10

# Scan
set scan_chain_count 2
set scan_band 5.4
set scan_buffer BUFx4_ASAP7_75t_R
set scan_output_gate AND2x2_ASAP7_75t_R
set scan_enable_fanout 32
set synchronizer_first_stages {*.stage1* *.r1$*}
