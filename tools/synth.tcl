# Synthesis of one level, driven by tools.mk

set top $::env(DESIGN)
set out $::env(STAGE_DIR)
set libs $::env(LIB_DIR)

set_thread_count $::env(THREADS)

# Libraries, slow corner, three flavors, macros last
set liberty {}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty {*}[glob $libs/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz]
  }
  lappend liberty {*}[glob $libs/asap7sc7p5t_SEQ_${flavor}_SS_nldm_*.lib]
}
lappend liberty {*}$::env(MACRO_LIBS)
read_liberty {*}$liberty

# Weak cells crowd pin access. Flops are limited to those with a scan twin
# of the same polarity (DFFHQN to SDFH). Clock gates come only from the RTL,
# since none are inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF*}

set defines {}
foreach define [expr {[info exists ::env(DEFINES)] ? $::env(DEFINES) : {}}] {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(RTL)

# Keep every register of the RTL under its name, with its own polarity,
# so that the RTL and the netlist compare register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESET)

read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC_HELPER)] $::env(SDC)

synthesize -stages $out/stages

file mkdir $out/reports
write_netlist $out/synth.v
report_results > $out/reports/synth_results.rpt
report_cell_usage > $out/reports/synth_cells.rpt
report_checks -path_count 20 > $out/reports/synth_timing.rpt
