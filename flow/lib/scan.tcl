# Scan insertion by odb: flop swap, stitching by location, enable tree

# The kit's scan flops (SDFH) have only QN, like the plain flops that the
# netlist uses (DFFHQN), so a swap keeps every functional polarity. Along a
# chain each flop inverts, so a chain of odd length returns its input inverted.
proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return ""
}

proc is_scan_flop {inst} {
  string match {SDFH*} [[$inst getMaster] getName]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replaces every plain flop by its scan twin under the same name, with SE on
# the enable port. SI stays open until the chains are stitched.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin_name [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  global_connect
  return $swapped
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine over bands of the given height (dbu), upward or downward
proc serpentine {flops band upward} {
  set bands [dict create]
  foreach flop $flops {
    lassign [inst_center $flop] x y
    dict lappend bands [expr {$y / $band}] [list $x $flop]
  }
  set order {}
  set direction [expr {$upward ? "-increasing" : "-decreasing"}]
  set reverse 0
  foreach key [lsort -integer $direction [dict keys $bands]] {
    set sorted [lsort -integer -index 0 [dict get $bands $key]]
    if {$reverse} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap entry $sorted { lindex $entry 1 }]
    set reverse [expr {!$reverse}]
  }
  return $order
}

# Flops whose D a net reaches through buffers and inverters alone
proc flops_fed_by {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_scan_flop $inst] && [[$load getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_fed_by [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Moves the flop that a synchronizer's first stage feeds right behind it, on
# the same chain, so that the first stage drives no other scan path and never
# ends a chain. Takes and returns the flop order of every chain.
proc keep_synchronizers_together {orders first_stage_patterns} {
  set pairs {}
  foreach order $orders {
    foreach flop $order {
      set name [$flop getName]
      if {![matches_any $name $first_stage_patterns]} {
        continue
      }
      set next_stages [flops_fed_by [[$flop findITerm QN] getNet]]
      if {[llength $next_stages] != 1} {
        error "synchronizer stage $name feeds [llength $next_stages] flops, not one"
      }
      lappend pairs $flop [lindex $next_stages 0]
    }
  }
  foreach {first second} $pairs {
    set orders [lmap order $orders { lsearch -all -inline -not -exact $order $second }]
    set chain [lsearch -exact [lmap order $orders { expr {$first in $order} }] 1]
    set order [lindex $orders $chain]
    set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
    lset orders $chain $order
  }
  return $orders
}

# Drives a scan output port from the chain's last net through an AND with
# the scan enable and a port buffer, so that the port reads 0 in functional
# use instead of the last flop, which reset may leave unknown. The netlist
# drives the port from a tie cell, possibly through a port buffer, and both go.
proc drive_scan_output {port net last_flop gate_master} {
  set block [ord::get_db_block]
  set out_net [port_net $port]
  set tie_net NULL
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match {BUF*} [[$driver getMaster] getName]]} {
      set tie_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
    } else {
      set tie_net $out_net
      $iterm disconnect
    }
  }

  # Names without brackets, which a netlist would read as bits of a bus
  set base [string map {[ _ ] ""} $port]
  set gated_net [odb::dbNet_create $block ${base}_gated]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] ${base}_gate]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [port_net scan_en]
  [$gate findITerm Y] connect $gated_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] ${base}_driver]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net
  foreach inst [list $gate $buffer] {
    $inst setLocation {*}[inst_center $last_flop]
    $inst setPlacementStatus PLACED
  }
  remove_unused_ties $tie_net
}

proc remove_unused_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Scan flops in the order of their x position
proc scan_flops_by_x {flops} {
  lmap entry [lsort -integer -index 0 [lmap flop $flops { list [lindex [inst_center $flop] 0] $flop }]] { lindex $entry 1 }
}

# Splits flops, sorted by x, into one vertical strip a chain. Each chain
# climbs one half of its strip and comes down the other, so both of its ends
# lie near the ports on the south edge.
proc chain_orders {flops count band} {
  set total [llength $flops]
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    lappend orders [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                           [serpentine [lrange $strip $half end] $band 0]]
  }
  return $orders
}

# Connects one chain from its scan input port to its scan output port, and
# adds it to the chain record
proc wire_scan_chain {chain order in_port out_port gate_master channel} {
  set block [ord::get_db_block]
  set net [port_net $in_port]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $qn connect $net
    }
  }
  drive_scan_output $out_port $net [lindex $order end] $gate_master

  set length [llength $order]
  puts $channel "$chain $length [expr {$length % 2}]"
  foreach flop $order {
    puts $channel "  [$flop getName]"
  }
}

# Stitches every placed scan flop into chains over strips of the die
proc stitch_scan_chains {count in_prefix out_prefix band_um first_stage_patterns gate_master record} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  set flops [scan_flops_by_x $flops]
  set orders [chain_orders $flops $count $band]
  set orders [keep_synchronizers_together $orders $first_stage_patterns]

  set channel [open $record w]
  puts $channel "# chain flops inverted"
  set chain 0
  foreach order $orders {
    wire_scan_chain $chain $order "$in_prefix\[$chain\]" "$out_prefix\[$chain\]" $gate_master $channel
    incr chain
  }
  close $channel
  return [llength $flops]
}

# Clock port behind a register, traced back through buffers, inverters and
# clock gates
proc clock_root_port {inst} {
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
  return ""
}

# Stitches the scan flops of one clock into its own chains, numbered from
# first_chain, in the pattern above. A chain never mixes clocks, so each
# clock of a level gets a call of its own, and all share one record.
proc stitch_clock_chains {clock_port count first_chain in_prefix out_prefix band_um first_stage_patterns gate_master channel} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]

  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst] && [clock_root_port $inst] eq $clock_port} {
      lappend flops $inst
    }
  }
  set orders [chain_orders [scan_flops_by_x $flops] $count $band]
  set orders [keep_synchronizers_together $orders $first_stage_patterns]

  set chain $first_chain
  foreach order $orders {
    wire_scan_chain $chain $order "$in_prefix\[$chain\]" "$out_prefix\[$chain\]" $gate_master $channel
    incr chain
  }
  return [llength $flops]
}

# Buffers a high-fanout net as a tree: its sinks are split by location until
# each group is small enough, and every group gets a buffer at its centroid.
proc buffer_tree {net_name buffer_master fanout} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $buffer_master]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set level 0
  set buffers 0
  while {[llength $sinks] > $fanout} {
    set next {}
    set index 0
    foreach group [split_by_location $sinks $fanout] {
      set name ${net_name}_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach sink $group {
        lassign [iterm_location $sink] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        $sink disconnect
        $sink connect $group_net
      }
      [$buffer findITerm Y] connect $group_net
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr index
      incr buffers
    }
    set sinks $next
    incr level
  }
  global_connect
  return $buffers
}

proc iterm_location {iterm} {
  inst_center [$iterm getInst]
}

proc split_by_location {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set points [lmap sink $sinks { list {*}[iterm_location $sink] $sink }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
         [split_by_location [lrange $sorted $half end] $fanout]
}
