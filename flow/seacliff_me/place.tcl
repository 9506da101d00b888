# seacliff_me placement and the top's own scan chains

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan enable is held constant in every mode, so repair would buffer it
# blindly: it gets its own tree once the flops are placed.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]

# Clock port that a register's clock pin comes from, through buffers and
# clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set source [$driver findITerm CLK]
    if {$source eq "NULL"} {
      set source [$driver findITerm A]
    }
    if {$source eq "NULL"} {
      break
    }
    set net [$source getNet]
  }
  error "no clock port found for [$inst getName]"
}

# One chain, in the engine's pattern: its flops are split by x, the western
# half climbs and the eastern half comes down, so that both ends lie near the
# ports on the south edge.
proc stitch_chain {chain flops channel} {
  global scan_band synchronizer_first_stages scan_buffer
  set block [ord::get_db_block]
  set band [expr {round($scan_band * [[ord::get_db_tech] getDbUnitsPerMicron])}]

  set flops [lmap entry [lsort -integer -index 0 [lmap flop $flops { list [lindex [inst_center $flop] 0] $flop }]] { lindex $entry 1 }]
  set half [expr {[llength $flops] / 2}]
  set order [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] $band 1] \
                    [serpentine [lrange $flops $half end] $band 0]]
  set order [keep_synchronizers_together $order $synchronizer_first_stages]

  set net [port_net "scan_in\[$chain\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $qn connect $net
    }
  }
  drive_scan_output "scan_out\[$chain\]" $net [lindex $order end] $scan_buffer

  set length [llength $order]
  puts $channel "$chain $length [expr {$length % 2}]"
  foreach flop $order {
    puts $channel "  [$flop getName]"
  }
  return $length
}

# The top's own chains: the core registers split by x over two chains, and
# the ring registers in one. The engines' chains are wired in the netlist.
set core_flops {}
set ring_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  switch [clock_port $inst] {
    core_clk { lappend core_flops [list [lindex [inst_center $inst] 0] $inst] }
    ring_clk { lappend ring_flops $inst }
    default { error "[$inst getName] is clocked by neither core_clk nor ring_clk" }
  }
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] { lindex $entry 1 }]
set core_half [expr {[llength $core_flops] / 2}]
lassign $core_scan_chains west_chain east_chain

set channel [open [file join $build scan_chains.txt] w]
puts $channel "# chain flops inverted"
set west_length [stitch_chain $west_chain [lrange $core_flops 0 [expr {$core_half - 1}]] $channel]
set east_length [stitch_chain $east_chain [lrange $core_flops $core_half end] $channel]
set ring_length [stitch_chain $ring_scan_chain $ring_flops $channel]
close $channel
puts "scan chains: $west_length and $east_length core flops, $ring_length ring flops"

set buffers [buffer_tree scan_en $scan_buffer $scan_enable_fanout]
puts "scan enable tree: $buffers buffers"

buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage placed
report_stage placed
