# Holds the placed engine and the flow's settings to the floorplan and scan targets

source [file join $::env(FLOW) setup.tcl]
foreach lef $lef_files {
  read_lef $lef
}
read_def [file join $build placed.def]
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

# Targets
set spec_utilization 55.0
set utilization_below 7.0
set utilization_above 2.0
set spec_channel 10.0
set channel_allowance 0.5
# Seacliff-ME 64's engine: 13 um pin channels, from the specification's
# section "Seacliff-ME 64"
if {$design eq "me_engine_64"} {
  set spec_channel 13.0
}
set spec_top_layer 6
set spec_chains 2
set spec_slvt_share 35.0
set spec_enable_fanout 32
set pin_edge south

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc check {ok item detail} {
  if {$ok} {
    puts [format "pass  %-24s %s" $item $detail]
  } else {
    puts [format "FAIL  %-24s %s" $item $detail]
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc near {a b tolerance} {
  expr {abs($a - $b) <= $tolerance}
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}}
}

# A DEF keeps no core box, so the core is the die less the flow's margin
set die [box_um [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set core_left [expr {$die_left + $core_margin}]
set core_bottom [expr {$die_bottom + $core_margin}]
set core_right [expr {$die_right - $core_margin}]
set core_top [expr {$die_top - $core_margin}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc macros_named {master_name} {
  set found {}
  foreach inst $::macros {
    if {[master_of $inst] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# Utilization
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
# The outline is sized for the target after routing, and the clock tree and
# repair still add about 9% of cell area after placement (6,904 to 7,565 um2
# on the outline of the closure runs), so the placed figure lies some points below.
check [expr {$utilization >= $spec_utilization - $utilization_below && $utilization <= $spec_utilization + $utilization_above}] utilization \
  [format "%.1f%% of core less macros (%.0f um2 cells, %.0f x %.0f um core)" $utilization $cell_area \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# Bank row
set banks [macros_named $bank_master]
check [expr {[llength $banks] == 8}] bank_count "[llength $banks] banks"
set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
check [expr {$by_x eq $banks}] bank_order "banks stand west to east in index order"

set channels {}
set row_ok 1
set detail ""
foreach bank $banks index [lsort -integer [lmap bank $banks { lsearch $banks $bank }]] {
  lassign [box_um [$bank getBBox]] x1 y1 x2 y2
  set want [expr {$index % 2 ? "R0" : "MY"}]
  if {[$bank getOrient] ne $want} {
    set row_ok 0
    append detail " [$bank getName] is [$bank getOrient], not $want;"
  }
  if {$y2 > $core_top + 1e-6 || $core_top - $y2 > 0.1} {
    set row_ok 0
    append detail " [$bank getName] is not flush with the core top;"
  }
}
check $row_ok bank_orientation [expr {$row_ok ? "MY and R0 in turn, flush with the north edge" : $detail}]

set spacing_ok 1
set detail ""
for {set index 0} {$index < [llength $banks] - 1} {incr index} {
  lassign [box_um [[lindex $banks $index] getBBox]] x1 y1 x2 y2
  lassign [box_um [[lindex $banks $index+1] getBBox]] next_x1 next_y1 next_x2 next_y2
  set gap [expr {$next_x1 - $x2}]
  if {$index % 2 == 0} {
    lappend channels [list $x2 $y1 $next_x1 $y2]
    if {![near $gap $spec_channel $channel_allowance]} {
      set spacing_ok 0
      append detail [format " channel %d is %.2f um;" [expr {$index / 2}] $gap]
    }
  } elseif {abs($gap) > 0.01} {
    set spacing_ok 0
    append detail [format " banks %d and %d stand %.2f um apart;" $index [expr {$index + 1}] $gap]
  }
}
lassign [box_um [[lindex $banks 0] getBBox]] first_x1
lassign [box_um [[lindex $banks end] getBBox]] - - last_x2
if {![near $first_x1 $core_left 0.06] || ![near $last_x2 $core_right 0.06]} {
  set spacing_ok 0
  append detail " the row does not span the core;"
}
check $spacing_ok pin_channels [expr {$spacing_ok ? "four channels of $spec_channel um, pairs back to back" : $detail}]

# Current-block buffers under banks 1-2 and 5-6, pins towards a channel foot
set buffers [macros_named $current_master]
check [expr {[llength $buffers] == 2}] current_count "[llength $buffers] current-block buffers"
set bank_bottom [lindex [box_um [[lindex $banks 0] getBBox]] 1]
set buffer_ok 1
set detail ""
foreach buffer $buffers pair {1 5} {
  lassign [box_um [$buffer getBBox]] x1 y1 x2 y2
  set pair_left [lindex [box_um [[lindex $banks $pair] getBBox]] 0]
  set pair_right [lindex [box_um [[lindex $banks $pair+1] getBBox]] 2]
  if {![near [expr {($x1 + $x2) / 2}] [expr {($pair_left + $pair_right) / 2}] 0.5] || ![near $y2 $bank_bottom 0.01]} {
    set buffer_ok 0
    append detail " [$buffer getName] is not under banks $pair-[expr {$pair + 1}];"
  }
  set pin_x [expr {[$buffer getOrient] eq "MY" ? $x2 : $x1}]
  set facing 0
  foreach channel $channels {
    lassign $channel cx1 - cx2
    if {([$buffer getOrient] eq "MY" && [near $pin_x $cx1 0.5]) || ([$buffer getOrient] eq "R0" && [near $pin_x $cx2 0.5])} {
      set facing 1
    }
  }
  if {!$facing} {
    set buffer_ok 0
    append detail " [$buffer getName] ([$buffer getOrient]) has its pins away from a channel foot;"
  }
}
check $buffer_ok current_buffers [expr {$buffer_ok ? "under banks 1-2 and 5-6, pins facing channel feet" : $detail}]

# Tag SRAMs back to back between the array and the spine edge, pins outwards
set tags [macros_named $tag_master]
set tag_ok [expr {[llength $tags] == 2}]
set detail "[llength $tags] tag SRAMs"
if {$tag_ok} {
  lassign [box_um [[lindex $tags 0] getBBox]] ax1 ay1 ax2 ay2
  lassign [box_um [[lindex $tags 1] getBBox]] bx1 by1 bx2 by2
  set buffer_bottom [lindex [box_um [[lindex $buffers 0] getBBox]] 1]
  set tag_ok [expr {[[lindex $tags 0] getOrient] eq "R0" && [[lindex $tags 1] getOrient] eq "MY" \
    && [near $ax2 $bx1 0.01] && $ay2 < $buffer_bottom && $by2 < $buffer_bottom}]
  set detail [format "R0 and MY back to back at x %.1f, y %.1f to %.1f" $ax2 $ay1 $ay2]
}
check $tag_ok tag_srams $detail

# Every macro inside the core, on the grid, apart from the others
set legal_ok 1
set detail ""
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  if {$x1 < $core_left - 1e-6 || $y1 < $core_bottom - 1e-6 || $x2 > $core_right + 1e-6 || $y2 > $core_top + 1e-6} {
    set legal_ok 0
    append detail " [$inst getName] leaves the core;"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    set legal_ok 0
    append detail " [$inst getName] is off the grid;"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal_ok 0
    append detail " [$inst getName] is not fixed;"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
      set legal_ok 0
      append detail " [$inst getName] overlaps [$other getName];"
    }
  }
}
check $legal_ok macro_legality [expr {$legal_ok ? "[llength $macros] macros inside the core, fixed, on grid, apart" : $detail}]

# Keep-outs: nothing in the pin channels, no cell within the halo of a macro
set intruders {}
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  foreach channel $channels {
    if {[overlaps $box $channel]} {
      lappend intruders [$inst getName]
    }
  }
  if {[is_physical $inst]} {
    continue
  }
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x1 y1 x2 y2
    set halo [list [expr {$x1 - $macro_halo + 0.001}] [expr {$y1 - $macro_halo + 0.001}] \
                   [expr {$x2 + $macro_halo - 0.001}] [expr {$y2 + $macro_halo - 0.001}]]
    if {[overlaps $box $halo]} {
      lappend intruders [$inst getName]
    }
  }
}
check [expr {![llength $intruders]}] keep_outs \
  [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lindex $intruders 0]" : "pin channels empty, $macro_halo um halo clear"}]

# Pins
set pin_ok 1
set detail ""
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lassign [box_um $shape] x1 y1 x2 y2
      set layer [[$shape getTechLayer] getName]
      if {![near $y1 $die_bottom 1e-6] || [[$shape getTechLayer] getDirection] ne "VERTICAL"} {
        set pin_ok 0
        append detail " [$bterm getName] on $layer at ([format %.2f $x1], [format %.2f $y1]);"
      }
    }
  }
}
check $pin_ok pin_side [expr {$pin_ok ? "$signal_pins signal pins on the $pin_edge edge, vertical layers" : [string range $detail 0 300]}]

# Routing layers of the flow and of the placed design
proc layer_number {name} {
  regexp {M(\d+)} $name -> number
  return $number
}
set layers_ok 1
set detail "signal $signal_layers, clock $clock_layers"
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[layer_number $high] > $spec_top_layer || [layer_number $low] < 1} {
    set layers_ok 0
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [layer_number [[$wire getTechLayer] getName]] > $spec_top_layer} {
        set layers_ok 0
        append detail ", [$net getName] on [[$wire getTechLayer] getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[layer_number [[$shape getTechLayer] getName]] > $spec_top_layer} {
        set layers_ok 0
        append detail ", pin [$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
check $layers_ok routing_layers [string range $detail 0 300]

# Supplies: every power and ground pin on its net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {![llength $loose]}] supply_pins \
  [expr {[llength $loose] ? "[llength $loose] open, such as [lindex $loose 0]" : "every supply pin on VDD or VSS"}]

# SLVT share
set logic 0
set slvt 0
foreach inst $cells {
  if {[is_physical $inst]} {
    continue
  }
  incr logic
  if {[string match *_SL [master_of $inst]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $logic}]
check [expr {$share <= $spec_slvt_share}] slvt_share [format "%.1f%% of %d cells" $share $logic]

# Scan: every flop a scan flop, on exactly one chain from scan_in to scan_out
proc loads_of {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }
}

# Follows a net through buffers and inverters to the scan inputs it reaches
proc scan_sinks {net} {
  set found {}
  foreach load [loads_of $net] {
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {[string match SDFH* [master_of $inst]] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [master_of $inst]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Through buffers, inverters and the AND with the scan enable at a chain's end
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach load [loads_of $net] {
    set inst [$load getInst]
    set gate [expr {[string match AND2* [master_of $inst]] && [[$load getMTerm] getName] eq "A"}]
    if {$gate || [regexp {^(BUF|INV|HB)} [master_of $inst]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set plain_flops 0
set scan_flops {}
foreach inst $cells {
  if {[string match DFF* [master_of $inst]]} {
    incr plain_flops
  } elseif {[string match SDFH* [master_of $inst]]} {
    lappend scan_flops $inst
  }
}
check [expr {$plain_flops == 0}] scan_flops "[llength $scan_flops] scan flops, $plain_flops plain flops"

set record {}
set seen [dict create]
set chain_ok 1
set detail ""
set lengths {}
for {set chain 0} {$chain < $spec_chains} {incr chain} {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set chain_ok 0
    append detail " no $in_port;"
    continue
  }
  set order {}
  set next [scan_sinks [$bterm getNet]]
  while {[llength $next] == 1} {
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getName]]} {
      set chain_ok 0
      append detail " [$flop getName] is on a chain twice;"
      break
    }
    dict set seen [$flop getName] $chain
    lappend order $flop
    set next [scan_sinks [[$flop findITerm QN] getNet]]
  }
  if {[llength $next] > 1} {
    set chain_ok 0
    append detail " chain $chain forks after [llength $order] flops;"
  }
  if {![llength $order] || ![reaches_port [[[lindex $order end] findITerm QN] getNet] $out_port]} {
    set chain_ok 0
    append detail " chain $chain does not reach $out_port;"
  } else {
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern [[lindex $order end] getName]]} {
        set chain_ok 0
        append detail " chain $chain ends on synchronizer stage [[lindex $order end] getName];"
      }
    }
  }
  lappend lengths [llength $order]
  lappend record [list $chain [llength $order] [expr {[llength $order] % 2}] [lmap flop $order { $flop getName }]]
}
if {[dict size $seen] != [llength $scan_flops]} {
  set chain_ok 0
  append detail " [expr {[llength $scan_flops] - [dict size $seen]}] scan flops are on no chain;"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  set chain_ok 0
  append detail " chains of $lengths flops;"
}
check $chain_ok scan_chains [expr {$chain_ok ? "$spec_chains chains of [join $lengths { and }] flops" : [string range $detail 0 300]}]

# The chain record that the shift simulation reads must match the layout
set record_ok [file exists [file join $build scan_chains.txt]]
set detail "no chain record"
if {$record_ok} {
  set channel [open [file join $build scan_chains.txt]]
  set recorded {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\d+) (\d+) (\d)$} $line -> chain length inverted]} {
      lappend recorded [list $chain $length $inverted {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      lset recorded end 3 [concat [lindex $recorded end 3] [list $name]]
    }
  }
  close $channel
  set record_ok [expr {$recorded eq $record}]
  set detail [expr {$record_ok ? "order and inversion of each chain as recorded" : "the layout's chains differ from the record"}]
}
check $record_ok scan_record $detail

# Scan enable reaches every scan and clock-gate enable through a buffer tree
set enable_ok 1
set detail ""
set enable_net [[$block findBTerm scan_en] getNet]
set enable_pins 0
set output_gates 0
set tree_buffers 0

# Port that a gate drives alone, directly or through one buffer
proc port_of_output {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads [loads_of $net]
  if {[llength [$net getBTerms]] == 0 && [llength $loads] == 1 && [regexp {^BUF} [master_of [[lindex $loads 0] getInst]]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set pending [list $enable_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads [loads_of $net]
  if {[llength $loads] > $spec_enable_fanout} {
    set enable_ok 0
    append detail " [$net getName] drives [llength $loads] pins;"
  }
  foreach load $loads {
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {[regexp {^BUF} [master_of $inst]]} {
      incr tree_buffers
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {$pin eq "SE"} {
      incr enable_pins
    } elseif {$pin eq "B" && [string match AND2* [master_of $inst]] && [regexp {^scan_out\[\d+\]$} [port_of_output $inst]]} {
      incr output_gates
    } else {
      set enable_ok 0
      append detail " [$inst getName]/$pin hangs on the enable;"
    }
  }
}
set expected_pins 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SE] ne "NULL"} {
    incr expected_pins
  }
}
if {$enable_pins != $expected_pins} {
  set enable_ok 0
  append detail " $enable_pins of $expected_pins enables reached;"
}
if {$output_gates != $spec_chains} {
  set enable_ok 0
  append detail " $output_gates of $spec_chains scan outputs gated;"
}
check $enable_ok scan_enable [expr {$enable_ok ? "$enable_pins enables and $output_gates scan output gates behind $tree_buffers buffers" : [string range $detail 0 300]}]

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
