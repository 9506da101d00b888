# seacliff_me placement and the top's own scan chains

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan enable is held constant in every mode, so repair would buffer it
# blindly: it gets its own tree once the flops are placed.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]

# The top's own chains: the core registers over two chains and the ring
# registers in one. The engines' chains are wired in the netlist.
set channel [open [file join $build scan_chains.txt] w]
puts $channel "# chain flops inverted"
set core_flops [stitch_clock_chains core_clk [llength $core_scan_chains] [lindex $core_scan_chains 0] scan_in scan_out \
  $scan_band $synchronizer_first_stages $scan_output_gate $channel]
set ring_flops [stitch_clock_chains ring_clk 1 $ring_scan_chain scan_in scan_out \
  $scan_band $synchronizer_first_stages $scan_output_gate $channel]
close $channel

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  incr scan_flops [is_scan_flop $inst]
}
if {$core_flops + $ring_flops != $scan_flops} {
  error "[expr {$scan_flops - $core_flops - $ring_flops}] scan flops are clocked by neither core_clk nor ring_clk"
}
puts "scan chains: $core_flops core flops on chains $core_scan_chains, $ring_flops ring flops on chain $ring_scan_chain"

set buffers [buffer_tree scan_en $scan_buffer $scan_enable_fanout]
puts "scan enable tree: $buffers buffers"

# The tree gives each buffer and the net that it drives one name, which the
# netlist readers of the sign-off checks refuse, so the nets take a suffix.
foreach net [[ord::get_db_block] getNets] {
  if {[string match scan_en_tree_* [$net getName]]} {
    $net rename [$net getName]_net
  }
}

buffer_ports

# The new buffers of the fabric ports join the fence, or legalization leaves
# them below it in the top row's middle channel.
set block [ord::get_db_block]
set fabric_group [$block findGroup fabric_ports]
foreach bterm [$block getBTerms] {
  if {![string match fab_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getGroup] eq "NULL"} {
      $fabric_group addInst [$iterm getInst]
    }
  }
}

estimate_parasitics -placement
with_test_inputs_free repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage placed
report_stage placed
require_sound_stage placed

# Trial global route, for the congestion figures only; nothing is saved
global_route -allow_congestion -verbose -congestion_report_file [report_file placed_congestion.rpt]
