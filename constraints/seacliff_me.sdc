# seacliff_me constraints, in ps and fF. SIGNOFF_MODE selects func (default) or shift.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1176
}
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test inputs
if {$mode eq "shift"} {
  # The tester shifts with scan_en high, and scan_mode high hands both reset
  # ports straight to the registers as synchronous inputs.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Functional use holds both low, which keeps the reset synchronizers in
  # circuit and lets every clock gate follow its enable.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Port groups
set fabric_inputs [get_ports {fab_req_ready fab_fill_valid fab_fill_data*}]
set fabric_outputs [get_ports {fab_req_valid fab_req_data* fab_fill_ready}]
set west_inputs [get_ports {cmd_valid cmd_data* pix_valid pix_data*}]
set west_outputs [get_ports {cmd_ready pix_ready}]
set east_inputs [get_ports res_ready]
set east_outputs [get_ports {res_valid res_data*}]
set ring_inputs [get_ports {ring_in_data* ring_in_frame ring_node_id*}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame}]

# Chain 18 shifts on ring_clk, all others on core_clk
set ring_chain 18
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_inputs [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_outputs [get_ports "scan_out\[$ring_chain\]"]

if {$mode eq "shift"} {
  # Every port gives 45% of the shift cycle to the outside
  set shift_budget [expr {0.45 * $core_period}]
  set core_inputs [concat $fabric_inputs $west_inputs $east_inputs [get_ports core_rst_n] $core_scan_inputs]
  set core_outputs [concat $fabric_outputs $west_outputs $east_outputs $core_scan_outputs]
  set_input_delay {*}$core_outside -max $shift_budget $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max $shift_budget $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs

  set shift_budget [expr {0.45 * $ring_period}]
  set ring_all_inputs [concat $ring_inputs [get_ports ring_rst_n] $ring_scan_inputs]
  set ring_all_outputs [concat $ring_outputs $ring_scan_outputs]
  set_input_delay {*}$ring_outside -max $shift_budget $ring_all_inputs
  set_input_delay {*}$ring_outside -min 0 $ring_all_inputs
  set_output_delay {*}$ring_outside -max $shift_budget $ring_all_outputs
  set_output_delay {*}$ring_outside -min 0 $ring_all_outputs
} else {
  # Fabric ports: 765 ps outside, registered at the north edge
  set_input_delay {*}$core_outside -max 765 $fabric_inputs
  set_input_delay {*}$core_outside -min 0 $fabric_inputs
  set_output_delay {*}$core_outside -max 765 $fabric_outputs
  set_output_delay {*}$core_outside -min 0 $fabric_outputs

  # Commands and pixels
  set_input_delay {*}$core_outside -max 470 $west_inputs
  set_input_delay {*}$core_outside -min 0 $west_inputs
  set_output_delay {*}$core_outside -max 470 $west_outputs
  set_output_delay {*}$core_outside -min 0 $west_outputs

  # Results
  set_input_delay {*}$core_outside -max 530 $east_inputs
  set_input_delay {*}$core_outside -min 0 $east_inputs
  set_output_delay {*}$core_outside -max 530 $east_outputs
  set_output_delay {*}$core_outside -min 0 $east_outputs

  # Register ring: 45% of its cycle
  set ring_budget [expr {0.45 * $ring_period}]
  set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
  set_input_delay {*}$ring_outside -min 0 $ring_inputs
  set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
  set_output_delay {*}$ring_outside -min 0 $ring_outputs

  # Scan ports carry nothing while scan_en is low. They are taken at their
  # clock with no outside share, and bounded below.
  set_input_delay {*}$core_outside 0 $core_scan_inputs
  set_output_delay {*}$core_outside 0 $core_scan_outputs
  set_input_delay {*}$ring_outside 0 $ring_scan_inputs
  set_output_delay {*}$ring_outside 0 $ring_scan_outputs

  # Functional scan paths are bounded to one core cycle instead of a port
  # budget, since the chains carry nothing in this mode. The bound leaves
  # clock latency out, as the reset bounds do, because the engine's model
  # already counts its own tree into the arc to scan_out (about 600 ps at
  # the slow corner) and the outside has no latency to match it.
  set_max_delay -ignore_clock_latency $core_period -from [concat $core_scan_inputs $ring_scan_inputs]
  # Same bound towards the scan outputs
  set_max_delay -ignore_clock_latency $core_period -to [concat $core_scan_outputs $ring_scan_outputs]

  # Raw resets are taken as arriving with their clock, and the bounds below
  # replace the clocked check.
  set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
  set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

  # core_rst_n is asynchronous and reaches only the first flop of its
  # synchronizer. Holding it to one core cycle keeps the reset taking effect
  # at the second or third clock edge after the port changes.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_clocks core_clk]
  # The reset port has no phase relation to the clock, so it has no hold check.
  set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks core_clk]
  # ring_rst_n likewise reaches only the first flop of the ring synchronizer,
  # within one ring cycle.
  set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
  # No hold check on the asynchronous ring reset either.
  set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
}

# Ring and core crossing
#
# The ring node holds register number, write flag and write data while its
# request is high, and the configuration registers hold read data and error
# while their acknowledge is high. Request, acknowledge and the core's running
# state cross through two-flop synchronizers, so the held data is used at least
# one receiving cycle after the control that qualifies it is first sampled. We
# bound every path between the domains to one functional core cycle, which is
# shorter than that in both modes, and take clock latency out because the two
# clocks have no phase relation.
set crossing_bound 1176

# Ring to core: request and held register number, write flag and write data
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring to core hold has no meaning between asynchronous clocks, and the
# request synchronizer takes whatever arrives early.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring: acknowledge, running state and held read data and error
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Core to ring hold likewise has no meaning, and the acknowledge and running
# state synchronizer takes whatever arrives early.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
