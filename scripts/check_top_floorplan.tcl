# Holds the placed top and the flow's settings to the floorplan and scan targets

source flow/seacliff_me/setup.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def [file join $build placed.def]
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

# Targets of the design's level, or of the level named by CHECK_LEVEL
set level $design
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}

# Each top's die from the specification's table "Top outline, derived": four
# engines, three channels and the side margins wide, two engine rows, the
# spine and the strips high. The two tops differ by 6.4% in width and 0.7% in
# height, so 0.5% refuses the other top on either side and still lets the
# engine outline move by a few rows or column steps.
set die_targets {
  seacliff_me {753.84 399.06}
  seacliff_me_64 {802.224 401.76}
}
if {![dict exists $die_targets $level]} {
  puts "FAIL  targets                  no die outline for level $level"
  puts "check_top_floorplan: 1 failed"
  exit 1
}
lassign [dict get $die_targets $level] spec_die_width spec_die_height
set outline_tolerance 0.005
set spec_engines 8
set spec_channel 10.0
set spec_spine_low 40.0
set spec_spine_high 60.0
set spec_top_layer 7
set spec_signal_layers M2-M7
set spec_core_chains {16 17}
set spec_ring_chain 18
set spec_slvt_share 35.0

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

proc near {a b tolerance} {
  expr {abs($a - $b) <= $tolerance}
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}}
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [master_of $inst]
}

proc layer_number {name} {
  if {[regexp {^M(\d+)$} $name -> number]} {
    return $number
  }
  return 99
}

proc clip {text} {
  string range [string trim $text " ;"] 0 300
}

set die [box_um [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top

# Outline
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
check [expr {[near $die_width $spec_die_width [expr {$spec_die_width * $outline_tolerance}]] \
  && [near $die_height $spec_die_height [expr {$spec_die_height * $outline_tolerance}]]}] die_outline \
  [format "%.3f x %.3f um, %.2f:1, %s's die %.3f x %.3f within %.1f%%" $die_width $die_height \
    [expr {$die_width / $die_height}] $level $spec_die_width $spec_die_height [expr {100 * $outline_tolerance}]]

# Engines: u_engine0 to 3 in the top row and 4 to 7 in the bottom row, west to east
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engines $inst
  }
}
set engines [lmap entry [lsort -dictionary -index 0 [lmap inst $engines { list [$inst getName] $inst }]] { lindex $entry 1 }]
set names [lmap inst $engines { $inst getName }]
set expected_names {}
for {set index 0} {$index < $spec_engines} {incr index} {
  lappend expected_names u_engine$index
}
set top_row {}
set bottom_row {}
set engines_ok [expr {$names eq $expected_names}]
set detail [expr {[llength $names] ? "found [join $names {, }]" : "no engines"}]
if {$engines_ok} {
  set top_row [lrange $engines 0 3]
  set bottom_row [lrange $engines 4 7]
  set detail ""
  foreach row [list $top_row $bottom_row] {
    set row_y [lindex [box_um [[lindex $row 0] getBBox]] 1]
    set previous_x -1e9
    foreach inst $row {
      lassign [box_um [$inst getBBox]] x1 y1
      if {![near $y1 $row_y 0.001]} {
        set engines_ok 0
        append detail " [$inst getName] is out of its row;"
      }
      if {$x1 <= $previous_x} {
        set engines_ok 0
        append detail " [$inst getName] is not east of its neighbour;"
      }
      set previous_x $x1
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set engines_ok 0
        append detail " [$inst getName] is not fixed;"
      }
    }
  }
  foreach upper $top_row lower $bottom_row {
    lassign [box_um [$upper getBBox]] upper_x1 upper_y1
    lassign [box_um [$lower getBBox]] lower_x1 - - lower_y2
    if {![near $upper_x1 $lower_x1 0.001]} {
      set engines_ok 0
      append detail " [$upper getName] and [$lower getName] are not in one column;"
    }
    if {$upper_y1 < $lower_y2} {
      set engines_ok 0
      append detail " [$upper getName] is not above [$lower getName];"
    }
  }
  if {$engines_ok} {
    set detail "two rows of four, fixed, columns at [join [lmap inst $top_row { format %.3f [um [lindex [$inst getLocation] 0]] }] {, }] um"
  }
}
check $engines_ok engine_placement [clip $detail]

set orientation_ok [expr {[llength $top_row] == 4}]
set detail ""
foreach inst $top_row {
  if {[$inst getOrient] ne "R0"} {
    set orientation_ok 0
    append detail " [$inst getName] is [$inst getOrient], not R0;"
  }
}
foreach inst $bottom_row {
  if {[$inst getOrient] ne "MX"} {
    set orientation_ok 0
    append detail " [$inst getName] is [$inst getOrient], not MX;"
  }
}
check $orientation_ok engine_orientation [expr {$orientation_ok ? "top row R0, bottom row MX" : [clip $detail]}]

# Engine pins: every shape of every signal pin on the edge that faces the spine
set facing_ok [expr {[llength $top_row] == 4}]
set detail ""
set engine_pins 0
foreach inst [concat $top_row $bottom_row] {
  set facing_top [expr {$inst in $bottom_row}]
  lassign [box_um [$inst getBBox]] - y1 - y2
  set away {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr engine_pins
    set shapes [$iterm getGeometries]
    if {![llength $shapes]} {
      lappend away [[$iterm getMTerm] getName]
    }
    foreach shape $shapes {
      lassign [box_um [lindex $shape 1]] - shape_y1 - shape_y2
      if {($facing_top && ![near $shape_y2 $y2 0.001]) || (!$facing_top && ![near $shape_y1 $y1 0.001])} {
        lappend away [[$iterm getMTerm] getName]
        break
      }
    }
  }
  if {[llength $away]} {
    set facing_ok 0
    append detail [format " %s has %d pins off its %s edge, such as %s;" [$inst getName] [llength $away] \
      [expr {$facing_top ? "upper" : "lower"}] [lindex $away 0]]
  }
}
check $facing_ok engine_pins [expr {$facing_ok ? "$engine_pins signal pins on the spine edges" : [clip $detail]}]

# Channels between neighbours in a row, and the spine between the rows
set channels_ok [expr {[llength $top_row] == 4}]
set gaps {}
foreach row [list $top_row $bottom_row] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [expr {[lindex [box_um [$east getBBox]] 0] - [lindex [box_um [$west getBBox]] 2]}]
    lappend gaps [format %.3f $gap]
    if {$gap < 0 || $gap > $spec_channel + 1e-6} {
      set channels_ok 0
    }
  }
}
check $channels_ok channels "[llength $gaps] channels of [join [lsort -real -unique $gaps] {, }] um, at most $spec_channel"

set spine_ok 0
set detail "no rows"
if {[llength $top_row] == 4} {
  set spine_bottom [tcl::mathfunc::max {*}[lmap inst $bottom_row { lindex [box_um [$inst getBBox]] 3 }]]
  set spine_top [tcl::mathfunc::min {*}[lmap inst $top_row { lindex [box_um [$inst getBBox]] 1 }]]
  set spine [expr {$spine_top - $spine_bottom}]
  set spine_ok [expr {$spine >= $spec_spine_low && $spine <= $spec_spine_high}]
  set detail [format "%.3f um between the rows, %.0f to %.0f" $spine $spec_spine_low $spec_spine_high]
}
check $spine_ok spine $detail

# Fabric port registers: what each fab_ port reaches through buffers and
# inverters and at most one other gate
proc port_registers {net forward gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found $inst
      continue
    }
    set next_gates [expr {$gates + ![is_buffer $inst]}]
    if {$next_gates > 1} {
      continue
    }
    foreach other [$inst getITerms] {
      if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
        lappend found {*}[port_registers [$other getNet] $forward $next_gates]
      }
    }
  }
  return $found
}

set fabric_ports {}
set fabric_registers {}
set lone_ports {}
foreach bterm [$block getBTerms] {
  if {![string match fab_* [$bterm getName]]} {
    continue
  }
  lappend fabric_ports $bterm
  set registers {}
  if {[$bterm getNet] ne "NULL"} {
    set registers [port_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 0]
  }
  if {![llength $registers]} {
    lappend lone_ports [$bterm getName]
  }
  lappend fabric_registers {*}$registers
}
set fabric_registers [lsort -unique $fabric_registers]

# The fence is the region of the registers' group
set regions {}
set loose {}
foreach inst $fabric_registers {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    lappend loose [$inst getName]
  } else {
    lappend regions [$group getRegion]
  }
}
set regions [lsort -unique $regions]
set fence {}
set fence_ok [expr {[llength $fabric_ports] && ![llength $lone_ports] && ![llength $loose] && [llength $regions] == 1}]
set detail "[llength $fabric_ports] fabric ports, [llength $regions] regions;"
if {[llength $lone_ports]} {
  append detail " [llength $lone_ports] reach no register, such as [lindex $lone_ports 0];"
}
if {[llength $loose]} {
  append detail " [llength $loose] registers are in no fence, such as [lindex $loose 0];"
}
if {$fence_ok} {
  set boxes [lmap box [[lindex $regions 0] getBoundaries] { box_um $box }]
  set fence [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
                  [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
  lassign $fence fence_left fence_bottom fence_right fence_top
  set detail [format "%d registers of %d ports in the fence %.3f to %.3f um, y %.3f to %.3f;" [llength $fabric_registers] \
    [llength $fabric_ports] $fence_left $fence_right $fence_bottom $fence_top]

  if {![llength $top_row]} {
    set fence_ok 0
    append detail " no engine rows to find the north strip by;"
  } else {
    set strip_bottom [tcl::mathfunc::max {*}[lmap inst $top_row { lindex [box_um [$inst getBBox]] 3 }]]
    if {$fence_bottom < $strip_bottom || $fence_top > $die_top} {
      set fence_ok 0
      append detail " the fence leaves the north strip;"
    }
    set channel_left [lindex [box_um [[lindex $top_row 1] getBBox]] 2]
    set channel_right [lindex [box_um [[lindex $top_row 2] getBBox]] 0]
    set fence_middle [expr {($fence_left + $fence_right) / 2}]
    if {$fence_middle < $channel_left || $fence_middle > $channel_right} {
      set fence_ok 0
      append detail [format " its middle %.3f um is off the middle channel;" $fence_middle]
    }
  }
  set outside {}
  foreach inst $fabric_registers {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$x1 < $fence_left - 1e-6 || $y1 < $fence_bottom - 1e-6 || $x2 > $fence_right + 1e-6 || $y2 > $fence_top + 1e-6} {
      lappend outside [$inst getName]
    }
  }
  if {[llength $outside]} {
    set fence_ok 0
    append detail " [llength $outside] lie outside, such as [lindex $outside 0];"
  }
}
check $fence_ok fabric_fence [clip $detail]

# Port sides
proc edge_of {name} {
  foreach {edge patterns} {
    north {fab_*}
    west {cmd_* pix_*}
    east {res_*}
    south {ring_* scan_* core_clk core_rst_n}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

set side_pins [dict create north {} west {} east {} south {}]
set strays {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [edge_of [$bterm getName]]
  if {$edge eq ""} {
    lappend strays [$bterm getName]
  } else {
    dict lappend side_pins $edge $bterm
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[layer_number [[$shape getTechLayer] getName]] > $spec_top_layer} {
        lappend high_pins "[$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
check [expr {![llength $strays]}] port_prefixes \
  [expr {[llength $strays] ? "[llength $strays] ports outside the fixed prefixes, such as [lindex $strays 0]" : "every signal port in a group with its own edge"}]

proc on_edge {edge box direction} {
  lassign $box x1 y1 x2 y2
  switch $edge {
    north { expr {[near $y2 $::die_top 0.001] && $direction eq "VERTICAL"} }
    south { expr {[near $y1 $::die_bottom 0.001] && $direction eq "VERTICAL"} }
    west { expr {[near $x1 $::die_left 0.001] && $direction eq "HORIZONTAL"} }
    east { expr {[near $x2 $::die_right 0.001] && $direction eq "HORIZONTAL"} }
  }
}

foreach {edge item} {north fabric_pins west command_pixel_pins east result_pins south south_pins} {
  set bterms [dict get $side_pins $edge]
  set side_ok [expr {[llength $bterms] > 0}]
  set detail ""
  set low 1e9
  set high -1e9
  foreach bterm $bterms {
    set shapes {}
    foreach pin [$bterm getBPins] {
      lappend shapes {*}[$pin getBoxes]
    }
    if {![llength $shapes]} {
      set side_ok 0
      append detail " [$bterm getName] has no shape;"
    }
    foreach shape $shapes {
      set box [box_um $shape]
      lassign $box x1 y1 x2 y2
      set layer [$shape getTechLayer]
      if {![on_edge $edge $box [$layer getDirection]]} {
        set side_ok 0
        append detail [format " %s on %s at (%.3f, %.3f);" [$bterm getName] [$layer getName] $x1 $y1]
      }
      if {$edge in {north south}} {
        set low [expr {min($low, $x1)}]
        set high [expr {max($high, $x2)}]
      } else {
        set low [expr {min($low, $y1)}]
        set high [expr {max($high, $y2)}]
      }
    }
  }
  if {$edge eq "north"} {
    if {![llength $fence]} {
      set side_ok 0
      append detail " no fence to hold the pins to;"
    } elseif {$low < [lindex $fence 0] - 1e-6 || $high > [lindex $fence 2] + 1e-6} {
      set side_ok 0
      append detail [format " pins span %.3f to %.3f um, beyond the fence;" $low $high]
    }
  }
  if {$side_ok} {
    set detail [format "%d pins on the %s edge, %s %.3f to %.3f um" [llength $bterms] $edge \
      [expr {$edge in {north south} ? "x" : "y"}] $low $high]
  } elseif {![llength $bterms]} {
    set detail "no pins for the $edge edge"
  }
  check $side_ok $item [clip $detail]
}

check [expr {![llength $high_pins]}] pin_layers \
  [expr {[llength $high_pins] ? "[llength $high_pins] signal pin shapes above M$spec_top_layer, such as [lindex $high_pins 0]" : "no signal pin above M$spec_top_layer"}]

set layers_ok [expr {$signal_layers eq $spec_signal_layers}]
lassign [split $clock_layers -] clock_low clock_high
if {[layer_number $clock_high] > $spec_top_layer || [layer_number $clock_low] < 1} {
  set layers_ok 0
}
check $layers_ok routing_layers "signal $signal_layers, clock $clock_layers"

# Placement
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
}
check [expr {![llength $unplaced]}] placement \
  [expr {[llength $unplaced] ? "[llength $unplaced] unplaced, such as [lindex $unplaced 0]" : "[llength [$block getInsts]] instances placed"}]

# SLVT share of the top's own cells
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_physical $inst]} {
    continue
  }
  incr logic
  if {[string match *_SL [master_of $inst]]} {
    incr slvt
  }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
check [expr {$logic && $share <= $spec_slvt_share}] slvt_share [format "%.1f%% of %d cells" $share $logic]

# Scan chain record of the top's own chains
set record_file [file join $build scan_chains.txt]
set record_lengths [dict create]
set recorded [dict create]
set record_ok [file exists $record_file]
set detail "no chain record $record_file;"
if {$record_ok} {
  set detail ""
  set channel [open $record_file]
  set chain ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\d+) (\d+) ([01])$} $line -> chain length inverted]} {
      if {[dict exists $recorded $chain]} {
        set record_ok 0
        append detail " chain $chain is recorded twice;"
      }
      dict set record_lengths $chain $length
      dict set recorded $chain {}
    } elseif {[regexp {^  (\S+)$} $line -> name] && $chain ne ""} {
      dict lappend recorded $chain $name
    } elseif {$line ne "" && ![string match #* $line]} {
      set record_ok 0
      append detail " line not understood: $line;"
    }
  }
  close $channel
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [master_of $inst]]} {
    lappend scan_flops [$inst getName]
  } elseif {[string match DFF* [master_of $inst]]} {
    incr plain_flops
  }
}
set expected_chains [lsort -integer [concat $spec_core_chains $spec_ring_chain]]
if {$record_ok} {
  if {[lsort -integer [dict keys $recorded]] ne $expected_chains} {
    set record_ok 0
    append detail " chains [join [lsort -integer [dict keys $recorded]] {, }] recorded, not [join $expected_chains {, }];"
  }
  set seen [dict create]
  dict for {chain flops} $recorded {
    if {[dict get $record_lengths $chain] != [llength $flops]} {
      set record_ok 0
      append detail " chain $chain has [dict get $record_lengths $chain] flops in its header and [llength $flops] listed;"
    }
    foreach name $flops {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match SDFH* [master_of $inst]]} {
        set record_ok 0
        append detail " $name is no scan flop of the layout;"
      }
      if {[dict exists $seen $name]} {
        set record_ok 0
        append detail " $name is on chains [dict get $seen $name] and $chain;"
      }
      dict set seen $name $chain
    }
  }
  set missing {}
  foreach name $scan_flops {
    if {![dict exists $seen $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    set record_ok 0
    append detail " [llength $missing] scan flops are on no chain, such as [lindex $missing 0];"
  }
}
if {$plain_flops} {
  set record_ok 0
  append detail " $plain_flops plain flops;"
}
if {$record_ok} {
  set detail "chains [join $expected_chains {, }] hold each of the [llength $scan_flops] scan flops once"
}
check $record_ok scan_record [clip $detail]

# Clock port behind a register, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [master_of $driver]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains_ok [dict size $recorded]
set detail [expr {$domains_ok ? "" : "no chains recorded"}]
set summary {}
dict for {chain flops} $recorded {
  set clock [expr {$chain == $spec_ring_chain ? "ring_clk" : "core_clk"}]
  if {![llength $flops]} {
    set domains_ok 0
    append detail " chain $chain is empty;"
  }
  set strangers {}
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [clock_port $inst] ne $clock} {
      lappend strangers $name
    }
  }
  if {[llength $strangers]} {
    set domains_ok 0
    append detail " chain $chain has [llength $strangers] flops not on $clock, such as [lindex $strangers 0];"
  }
  lappend summary "$chain: [llength $flops] $clock flops"
}
check $domains_ok scan_domains [expr {$domains_ok ? [join $summary {, }] : [clip $detail]}]

# Ports and pins that a net reaches through buffers and inverters, as
# {port NAME} and {pin INSTANCE PIN}
# A chain's last flop reaches its port through an AND with the scan enable
proc is_scan_output_gate {iterm} {
  expr {[string match AND2* [master_of [$iterm getInst]]] && [[$iterm getMTerm] getName] eq "A"}
}

proc net_ends {net} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_scan_output_gate $iterm]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ends {*}[net_ends [$output getNet]]
        }
      }
    } else {
      lappend ends [list pin [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $ends
}

proc scan_inputs {ends} {
  set found {}
  foreach end $ends {
    lassign $end kind name pin
    if {$kind eq "pin" && $pin eq "SI" && [string match SDFH* [master_of [[ord::get_db_block] findInst $name]]]} {
      lappend found $name
    }
  }
  return $found
}

proc port_net_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return NULL
  }
  return [$bterm getNet]
}

# The layout's own chains, followed from scan_in to scan_out
set stitch_ok [dict size $recorded]
set detail [expr {$stitch_ok ? "" : "no chains recorded"}]
dict for {chain flops} $recorded {
  set net [port_net_of "scan_in\[$chain\]"]
  if {$net eq "NULL"} {
    set stitch_ok 0
    append detail " no scan_in\[$chain\];"
    continue
  }
  set order {}
  set next [scan_inputs [net_ends $net]]
  set ends {}
  while {[llength $next] == 1 && [llength $order] <= [llength $scan_flops]} {
    lappend order [lindex $next 0]
    set net [[[$block findInst [lindex $next 0]] findITerm QN] getNet]
    set ends [expr {$net eq "NULL" ? {} : [net_ends $net]}]
    set next [scan_inputs $ends]
  }
  if {[llength $next] > 1} {
    set stitch_ok 0
    append detail " chain $chain forks after [llength $order] flops;"
  } elseif {$order ne $flops} {
    set stitch_ok 0
    append detail " chain $chain runs through [llength $order] flops, not as recorded;"
  } elseif {[list port "scan_out\[$chain\]"] ni $ends} {
    set stitch_ok 0
    append detail " chain $chain does not reach scan_out\[$chain\];"
  }
}
check $stitch_ok scan_stitching [expr {$stitch_ok ? "the layout's chains follow the record to their scan_out" : [clip $detail]}]

# Engine chains straight to the top's ports: engine e has chains 2e and 2e+1
set engine_chain_ok [llength $engines]
set detail ""
foreach inst $engines {
  if {![regexp {^u_engine(\d+)$} [$inst getName] -> engine]} {
    continue
  }
  foreach local {0 1} {
    set chain [expr {2 * $engine + $local}]
    set net [port_net_of "scan_in\[$chain\]"]
    if {$net eq "NULL" || [net_ends $net] ne [list [list pin [$inst getName] "scan_in\[$local\]"]]} {
      set engine_chain_ok 0
      append detail " scan_in\[$chain\] does not reach [$inst getName] alone;"
    }
    set net [[$inst findITerm "scan_out\[$local\]"] getNet]
    if {$net eq "NULL" || [list port "scan_out\[$chain\]"] ni [net_ends $net]} {
      set engine_chain_ok 0
      append detail " [$inst getName] does not reach scan_out\[$chain\];"
    }
  }
}
check $engine_chain_ok engine_chains \
  [expr {$engine_chain_ok ? "[expr {2 * [llength $engines]}] engine chains on scan ports 0 to [expr {2 * [llength $engines] - 1}]" : [clip $detail]}]

puts [expr {$failures ? "check_top_floorplan: $failures failed" : "check_top_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
