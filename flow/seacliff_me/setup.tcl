# seacliff_me: settings shared by every stage

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set sdc_file constraints/seacliff_me.sdc

set flow_lib [file join [file dirname [info script]] .. lib]
source $flow_lib/stage.tcl
source $flow_lib/macros.tcl
source $flow_lib/scan.tcl

set_thread_count $::env(THREADS)

# Libraries, slow corner. The engine's abstract comes from its own build, and
# its slow model is the budget model, which times each engine port at the
# budget that the engine was signed off against (mk/views.mk).
set engine_master [string map {seacliff_me me_engine} $design]
set engine_views [file join [file dirname $build] $engine_master views]
set engine_lef [file join $engine_views $engine_master.lef]
set engine_liberty [file join $engine_views ${engine_master}_SS_budget.lib]

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
lappend lef_files $engine_lef

# Cell Liberty by corner, named by date: the kit holds two SIMPLE RVT files
# at the fast corner (211120 and 250407), and a glob would read both, in
# directory order, so that the last one read would decide hold repair. These
# are the files that sign-off reads at each corner.
proc cell_liberty {corner} {
  set files {}
  foreach flavor {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      set file $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib.gz
      if {![file exists $file]} {
        error "no $corner Liberty for $group $flavor: $file"
      }
      lappend files $file
    }
    set file $::platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    if {![file exists $file]} {
      error "no $corner Liberty for SEQ $flavor: $file"
    }
    lappend files $file
  }
  return $files
}

# Slow corner for setup, with the engine's budget model; fast corner for
# hold, with the engine's fast view.
set liberty_files [cell_liberty SS]
lappend liberty_files $engine_liberty
set hold_liberty_files [cell_liberty FF]
lappend hold_liberty_files [file join $engine_views ${engine_master}_FF.lib]

# Weak cells crowd pin access, and flops without a scan twin of the same
# polarity stay out, as in synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Outline
set engine_channel 10.0
set side_margin 10.0
set spine_height 50.0
set south_strip 10.0
set north_strip 10.0
set engine_halo 1.0
set core_margin 1.08
set macro_pin_layer M5
set site asap7sc7p5t

# Taps and rails
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins and routing
set hor_pin_layers {M4 M6}
set ver_pin_layers {M5 M7}
set pin_pitch_tracks 2
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid above the engines
set upper_strap_pitch 20.0
set bump_pitch 75.0
set bump_size 10.0

# Placement
set place_density 0.60

# Scan
set ring_scan_chain 18
set core_scan_chains {16 17}
set scan_band 5.4
set scan_buffer BUFx4_ASAP7_75t_R
set scan_output_gate AND2x2_ASAP7_75t_R
set scan_enable_fanout 24
set synchronizer_first_stages {*.stage1* *.r1$*}

# The modes' port exceptions differ: functional mode cuts hold from the
# reset ports and bounds the scan ports, where shift mode times them as
# inputs. read_sdc keeps exceptions that an earlier read set, so a mode's
# constraints first take back those on every port.
proc read_mode_constraints {mode} {
  unset_path_exceptions -from [all_inputs]
  unset_path_exceptions -to [all_outputs]
  read_constraints $mode
}

# Sign-off also judges slew and capacitance on nets that case analysis holds
# constant, which repair passes by (an inverter behind scan_mode drove nine
# loads at 345 ps against the 320 ps limit). Such steps run with the test
# inputs free, and the constraints are read again after them.
proc with_test_inputs_free {script} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set result [uplevel 1 $script]
  read_constraints
  return $result
}
