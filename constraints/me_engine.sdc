# me_engine constraints, in ps and fF. SIGNOFF_MODE selects func (default) or shift.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock
if {$mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 1176 [get_ports core_clk]
}
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so their arcs
# take 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Scan enable
if {$mode eq "shift"} {
  # Shift mode times the chains alone, so scan_en is held high.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional use holds scan_en low, which keeps the scan inputs of the flops
  # and the test enables of the clock gates out of functional timing.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Budgets below are the top's share, measured on the routed cluster by flat
# timing at SS (make port-budgets): the worst outside time over the eight
# engines plus 10% or 30 ps, whichever is more. The far engines of the spine
# (3 and 7) set most of them. The top is placed and repaired against a model
# of the engine that holds each group to its budget less 10 ps, so those 10 ps
# cover the top's movement from repair to the extracted layout, and the 10% or
# 30 ps above the worst cover the engine's own paths from build to build.

# Commands, pixels, ready and invalidate come from the dispatcher and the
# collector, up to 697 ps away at engine 3
set_input_delay {*}$outside -max 730 [get_ports {asg_cmd_valid asg_cmd_data* asg_pix_valid asg_pix_data* req_ready res_ready cfg_invalidate}]
set_input_delay {*}$outside -min 0 [get_ports {asg_cmd_valid asg_cmd_data* asg_pix_valid asg_pix_data* req_ready res_ready cfg_invalidate}]

# Fills are one spine stage broadcast to all eight engines, 710 ps at engine 7
set_input_delay {*}$outside -max 750 [get_ports {fill_valid fill_tag* fill_beat* fill_data*}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_tag* fill_beat* fill_data*}]

# The reset is the top's register at this engine's column, within 100 um
set_input_delay {*}$outside -max 250 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Results and requests run to the collector and the refill arbiter, 518 ps
# from engine 0
set_output_delay {*}$outside -max 580 [get_ports {req_valid req_data* req_tag* res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid req_data* req_tag* res_valid res_data*}]

# Ready and status cross the spine and pass a few gates of the dispatcher or
# the refill arbiter, 680 ps from engine 3
set_output_delay {*}$outside -max 710 [get_ports {asg_cmd_ready asg_pix_ready stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {asg_cmd_ready asg_pix_ready stat_*}]

# fill_ready also passes the AND of all eight engines and the spine stage's
# enable tree, 799 ps from engine 5
set_output_delay {*}$outside -max 880 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# Chains run to the top's scan ports without a register: in shift mode they
# get the port's 4500 ps and up to 400 um across the top. In functional use
# they carry nothing and take the spine budget.
if {$mode eq "shift"} {
  set scan_budget 5000
} else {
  set scan_budget 470
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
