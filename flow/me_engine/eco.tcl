# me_engine revision B: the deferring bank arbitration, patched into revision A's final layout

source [file join [file dirname [info script]] setup.tcl]

set start_db $::env(ECO_START)
set edit_file $::env(ECO_EDITS)
set start_chains $::env(ECO_START_CHAINS)
set eco_prefix eco_
set hold_floor 12

set clock_tree_built 1
read_libraries {slow fast}
read_db $start_db
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]

proc save_step {name} {
  write_db [file join $::build eco_$name.odb]
  puts "eco step $name saved"
}

proc db_name {name} {
  regsub -all {([][])} $name {\\\1}
}

proc is_fill {inst} {
  string match FILLER_* [$inst getName]
}

proc is_transparent {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Repair put inverter pairs on the scan paths, so a chain link may pass
# inverters as well as buffers.
proc is_link_cell {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Cells of a layout by name: master and place, fill left out
proc layout_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# Scan chains

# The scan inputs that a net reaches through buffers and inverters, each
# with the inverters on its way: an SI pin or the gate of a scan output
proc scan_successor {net {inverters 0}} {
  set found {}
  foreach load [signal_loads $net] {
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {([is_scan_flop $inst] && $pin eq "SI") || ([string match {scan_out*_gate} [$inst getName]] && $pin eq "A")} {
      lappend found [list $load $inverters]
    } elseif {[is_link_cell $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_successor $output [expr {$inverters + [string match INV* [[$inst getMaster] getName]]}]]
      }
    }
  }
  return $found
}

# Chain order from each scan input port, in the record's format
proc trace_scan_chains {count} {
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set order {}
    set inverters 0
    while 1 {
      set next [scan_successor $net]
      if {[llength $next] != 1} {
        error "scan chain $chain: [llength $next] scan inputs after [$net getName]"
      }
      lassign [lindex $next 0] load link_inverters
      incr inverters $link_inverters
      set inst [$load getInst]
      if {![is_scan_flop $inst]} {
        break
      }
      lappend order [$inst getName]
      set net [[$inst findITerm QN] getNet]
      if {[llength $order] > 100000} {
        error "scan chain $chain does not end"
      }
    }
    if {$inverters % 2} {
      error "scan chain $chain passes $inverters inverters, which its record cannot state"
    }
    lappend orders $order
  }
  return $orders
}

proc chain_record_text {orders} {
  set lines [list "# chain flops inverted"]
  set chain 0
  foreach order $orders {
    set length [llength $order]
    lappend lines "$chain $length [expr {$length % 2}]"
    foreach name $order {
      lappend lines "  $name"
    }
    incr chain
  }
  return [join $lines \n]\n
}

# The load of a flop's output that carries its chain, if that load leads to
# the next scan input and to nothing else
proc chain_link {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach load [signal_loads $net] {
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {([is_scan_flop $inst] && $pin eq "SI") || [string match {scan_out*_gate} [$inst getName]]} {
      return $load
    }
    if {[is_link_cell $inst] && [only_scan_loads [[$inst findITerm Y] getNet]]} {
      return $load
    }
  }
  return NULL
}

proc only_scan_loads {net} {
  set loads [signal_loads $net]
  if {$net eq "NULL" || [llength $loads] != 1} {
    return 0
  }
  set inst [[lindex $loads 0] getInst]
  set pin [[[lindex $loads 0] getMTerm] getName]
  if {([is_scan_flop $inst] && $pin eq "SI") || [string match {scan_out*_gate} [$inst getName]]} {
    return 1
  }
  if {[is_link_cell $inst]} {
    return [only_scan_loads [[$inst findITerm Y] getNet]]
  }
  return 0
}

# The clock that a flop takes: its port, or the clock gate above it, traced
# through the tree's buffers and inverters
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return "pin:[string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Starting state

set start_cells [layout_snapshot]
set start_orders [trace_scan_chains $scan_chain_count]
if {$start_chains ne ""} {
  set channel [open $start_chains]
  set recorded [read $channel]
  close $channel
  if {[string trim $recorded] ne [string trim [chain_record_text $start_orders]]} {
    error "the chains traced in $start_db differ from $start_chains"
  }
  puts "eco chains: [llength $start_orders] traced as recorded in $start_chains"
}

remove_fillers
global_route -start_incremental

# Edit list

set touched_nets [dict create]
set new_insts {}
set new_registers {}
set fixed_points [dict create]
set driven [dict create]
set lost_loads {}
set register_hookups {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# A port's net, or the output of the buffer that layout put behind an input
proc port_signal {name} {
  set net [port_net $name]
  set loads [signal_loads $net]
  if {[llength $loads] == 1 && [is_transparent [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Nets of the start layout are looked up by their driver before any edit
proc start_net {reference} {
  lassign $reference kind inst_name pin net_name
  set inst [$::block findInst [db_name $inst_name]]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    error "no net for $reference in the layout"
  }
  return [[$inst findITerm $pin] getNet]
}

proc edit_net {reference} {
  switch [lindex $reference 0] {
    new {
      set name [lindex $reference 1]
      if {[dict exists $::driven $name]} {
        return [dict get $::driven $name]
      }
      return [new_net $name]
    }
    port {
      return [port_signal [lindex $reference 1]]
    }
    pin {
      set name [dict get $::start_nets $reference]
      if {[dict exists $::kept $name]} {
        set name [dict get $::kept $name]
      }
      return [$::block findNet $name]
    }
  }
  error "unknown reference $reference"
}

# The input pin to reconnect for a sink: buffers that serve this sink alone
# stay in front of it.
proc sink_input {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [signal_loads $net]] != 1} {
      return $iterm
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_transparent [$driver getInst]]} {
      return $iterm
    }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]]} {
      return $iterm
    }
    set iterm $input
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    lappend ::lost_loads [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set channel [open $edit_file]
set edits [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
close $channel

set start_nets [dict create]
foreach edit $edits {
  if {[lindex $edit 0] in {cell register}} {
    dict for {pin reference} [lindex $edit 3] {
      if {[lindex $reference 0] eq "pin"} {
        dict set start_nets $reference [[start_net $reference] getName]
      }
    }
  }
}

set dead_listed {}
set drive_count 0
set sink_count 0
set kept [dict create]
set anchors [dict create]
foreach edit $edits {
  if {[lindex $edit 0] eq "drive"} {
    lassign $edit kind reference target
    lassign $reference kind inst_name pin
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
      error "drive: no cell $inst_name in the layout"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    # A buffer that layout put in front of an output port stays there, and
    # the new logic drives its input. Old readers of the port's value read
    # the buffer's old input, which carries the same value.
    if {[is_transparent $inst] && [llength [$net getBTerms]]} {
      set input [$inst findITerm A]
      set old_input [$input getNet]
      set fresh [new_net "${eco_prefix}port_$drive_count"]
      $input disconnect
      $input connect $fresh
      dict set kept [$net getName] [$old_input getName]
      dict set anchors [lindex $target 1] [inst_center $inst]
      touch $old_input
      touch $fresh
      lappend lost_loads [$old_input getName]
      dict set driven [lindex $target 1] $fresh
      incr drive_count
      continue
    }
    set keep [new_net "${eco_prefix}keep_$drive_count"]
    $iterm disconnect
    $iterm connect $keep
    dict set kept [$net getName] [$keep getName]
    dict set anchors [lindex $target 1] [inst_center $inst]
    touch $net
    lappend lost_loads [$keep getName]
    dict set driven [lindex $target 1] $net
    incr drive_count
  }
}

foreach edit $edits {
  switch [lindex $edit 0] {
    register {
      lassign $edit kind name master_name connections
      set twin [scan_twin_name $master_name]
      if {$twin eq ""} {
        error "register $name: no scan twin of $master_name"
      }
      set inst [odb::dbInst_create $block [$db findMaster $twin] [db_name $name]]
      dict for {pin reference} $connections {
        if {$pin eq "CLK"} {
          dict set register_hookups [$inst getName] [lindex $reference 1]
          continue
        }
        [$inst findITerm $pin] connect [edit_net $reference]
        touch [edit_net $reference]
      }
      lappend new_insts $inst
      lappend new_registers $inst
    }
    cell {
      lassign $edit kind name master_name connections
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "cell $name: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      dict for {pin reference} $connections {
        set net [edit_net $reference]
        [$inst findITerm $pin] connect $net
        touch $net
        if {[lindex $reference 0] eq "new" && [dict exists $anchors [lindex $reference 1]] && [[$inst findITerm $pin] isOutputSignal]} {
          dict set fixed_points $name [dict get $anchors [lindex $reference 1]]
        }
      }
      lappend new_insts $inst
    }
    sink {
      lassign $edit kind reference target
      if {[lindex $reference 0] eq "port"} {
        set net [port_net [lindex $reference 1]]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
          error "sink: port [lindex $reference 1] has no driver"
        }
        set iterm [sink_input [[$driver getInst] findITerm A]]
      } else {
        set inst [$block findInst [db_name [lindex $reference 1]]]
        if {$inst eq "NULL"} {
          error "sink: no cell [lindex $reference 1] in the layout"
        }
        set iterm [sink_input [$inst findITerm [lindex $reference 2]]]
      }
      reconnect $iterm [edit_net $target]
      incr sink_count
    }
    dead {
      lappend dead_listed [lindex $edit 1]
    }
  }
}
global_connect
puts "eco edits: [llength $new_insts] cells added, $drive_count nets driven anew, $sink_count sinks reconnected"

# Sweep: cells whose outputs no longer reach a load, back through their cones
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [is_scan_flop $inst]} {
    return 0
  }
  if {[$inst findITerm CLK] ne "NULL" || [string match clkbuf* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [signal_loads $net]] || [llength [$net getBTerms]]} {
        return 0
      }
    }
  }
  return 1
}

set swept {}
set pending $lost_loads
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![removable [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict unset touched_nets [$output getName]
      odb::dbNet_destroy $output
    }
  }
  foreach input $inputs {
    touch $input
    lappend pending [$input getName]
  }
}
set unswept 0
foreach name $dead_listed {
  if {[$block findInst [db_name $name]] ne "NULL"} {
    incr unswept
    puts "eco sweep: listed dead cell $name still has loads"
  }
}
puts "eco sweep: [llength $swept] cells removed, [llength $dead_listed] listed dead, $unswept of them kept"
save_step edit

# Placement. A cell that drives a net anew takes the place of the net's old
# driver, which the sweep has mostly freed. Every other new cell goes to the
# mean of the cells it connects to, over a few rounds so that chains of new
# cells settle between their ends.
proc pin_point {iterm} {
  inst_center [$iterm getInst]
}

set new_names [lmap inst $new_insts { $inst getName }]
set points [dict create]
foreach inst $new_insts {
  dict set points [$inst getName] ""
}
dict for {name point} $fixed_points {
  dict set points $name $point
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $fixed_points [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $points [$other_inst getName]]} {
          set point [dict get $points [$other_inst getName]]
          if {$point eq ""} {
            continue
          }
        } else {
          set point [pin_point $other]
        }
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      dict set points [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  set point [dict get $points [$inst getName]]
  if {$point eq ""} {
    error "eco placement: [$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# Clock and scan: every new flop takes the leaf clock net, scan enable net
# and chain of the nearest flop on the same clock
proc nearest_flops {point} {
  lassign $point x y
  set flops {}
  foreach inst [$::block getInsts] {
    if {[is_scan_flop $inst] && [$inst getName] ni $::new_names} {
      lassign [inst_center $inst] flop_x flop_y
      lappend flops [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }
}

foreach flop $new_registers {
  set source [dict get $register_hookups [$flop getName]]
  set neighbour ""
  foreach candidate [lrange [nearest_flops [inst_center $flop]] 0 199] {
    if {[clock_source $candidate] eq $source && [chain_link $candidate] ne "NULL"} {
      set neighbour $candidate
      break
    }
  }
  if {$neighbour eq ""} {
    error "eco scan: no flop on $source near [$flop getName]"
  }
  set clock_net [[$neighbour findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]

  set link [chain_link $neighbour]
  set qn [[$neighbour findITerm QN] getNet]
  set flop_qn [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $qn
  $link disconnect
  $link connect $flop_qn
  foreach net [list $clock_net [[$flop findITerm SE] getNet] $qn $flop_qn] {
    touch $net
  }
  puts "eco scan: [$flop getName] on [$clock_net getName] after [$neighbour getName]"
}

# Legal places for the new cells, with every other cell locked. A free site
# beside each new cell keeps its pins apart from its neighbours' in the
# crowded rows by the banks.
set_placement_padding -instances $new_insts -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
save_step place

# Incremental routing of the touched nets and of every net on a new cell.
# The router stops a call once its violation count no longer falls, and a
# further call goes on from its wires.
proc route_in_detail {} {
  set report [report_file eco_route_drc.rpt]
  for {set call 1} {$call <= 4} {incr call} {
    detailed_route -output_drc $report {*}$::route_layers
    set channel [open $report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "eco detailed route $call: $violations violations"
    if {$violations == 0} {
      return
    }
  }
  error "detailed route left $violations violations, see $report"
}

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted [dict create]
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    dict set rerouted $name 1
  }
}
puts "eco route: [destroy_wires [dict keys $touched_nets]] wires removed"
global_route -end_incremental
route_in_detail
save_step route

# Repair on extracted wires, at both corners and in shift mode. Cells that
# repair leaves untouched stay where they are.
proc extract_and_read {} {
  set spef [file join $::build eco.spef]
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc timing_faults {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  list $setup $hold $limits
}

# Hold is mended by a buffer in front of each end that misses the floor, in
# functional and in shift mode. Repair's own hold pass would pad every
# narrow end of revision A again (about a thousand buffers in a trial).
proc pad_hold_ends {floor} {
  set count 0
  foreach mode {func shift} {
    read_constraints $mode
    for {set pass 0} {$pass < 4} {incr pass} {
      set ends [lmap path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor] {
        get_property $path endpoint
      }]
      if {![llength $ends]} {
        break
      }
      foreach pin $ends {
        insert_buffer -buffer_cell $::hold_buffer -load_pins $pin -buffer_name ${::eco_prefix}hold -net_name ${::eco_prefix}hold_net
        incr count
      }
    }
  }
  read_constraints
  return $count
}

proc eco_timing {label} {
  read_constraints shift
  set shift_hold [lindex [timing_faults] 1]
  read_constraints
  lassign [timing_faults] setup hold limits
  puts [format "eco timing %s: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d slew and capacitance faults" \
    $label $setup $hold $shift_hold $limits]
  list $setup [expr {min($hold, $shift_hold)}] $limits
}

set hold_buffer BUFx2_ASAP7_75t_R
extract_and_read
lassign [eco_timing routed] setup hold limits
set best_setup $setup

# Rounds of repair, each placed, routed and extracted anew. Cells that a
# round leaves untouched stay where they are.
for {set round 1} {$round <= 2 && ($setup < 0 || $hold < $hold_floor || $limits > 0)} {incr round} {
  set before_repair [layout_snapshot]
  global_route -start_incremental
  repair_design
  if {$setup < 0} {
    repair_timing -setup -skip_gate_cloning
  }
  puts "eco repair $round: [pad_hold_ends $hold_floor] hold buffers"

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} {
      continue
    }
    if {[dict exists $before_repair $name] && [lindex [dict get $before_repair $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set names {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
        dict set rerouted [$net getName] 1
      }
    }
  }
  puts "eco repair $round: [llength $changed] cells added or resized, [destroy_wires [lsort -unique $names]] wires removed"
  global_route -end_incremental
  route_in_detail
  save_step repair_$round
  extract_and_read
  lassign [eco_timing "after repair $round"] setup hold limits
  if {$setup <= $best_setup && $hold >= $hold_floor && $limits == 0} {
    break
  }
  set best_setup [expr {max($best_setup, $setup)}]
}

# Fill and final checks, as at the finish stage of revision A
filler_placement $fill_cells
global_connect
check_placement -verbose

set faults {}
drt::check_drc -output_file [report_file final_drc.rpt]
set drc_markers [[$block findMarkerCategory DRC] getMarkerCount]
puts "check drc: $drc_markers markers"
if {$drc_markers > 0} {
  lappend faults "$drc_markers router markers"
}
set antenna_nets [check_antennas -report_file [report_file final_antennas.rpt]]
puts "check antennas: $antenna_nets nets"
if {$antenna_nets > 0} {
  lappend faults "$antenna_nets antenna nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [report_file final_grid_$net.rpt]} message]} {
    puts "check grid $net: $message"
    lappend faults "grid $net"
  } else {
    puts "check grid $net: connected"
  }
}
if {[llength $faults]} {
  error "final checks failed: [join $faults {, }]"
}

# Chain record of revision B
set orders [trace_scan_chains $scan_chain_count]
set channel [open [file join $build scan_chains.txt] w]
puts -nonewline $channel [chain_record_text $orders]
close $channel
foreach order $orders {
  foreach flop $new_registers {
    if {[$flop getName] in $order} {
      puts "eco chains: [$flop getName] in a chain of [llength $order]"
    }
  }
}

# Figures against the start
set end_cells [layout_snapshot]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name state} $end_cells {
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  set start [dict get $start_cells $name]
  if {[lindex $start 0] ne [lindex $state 0]} {
    incr resized
  }
  if {[lrange $start 1 2] ne [lrange $state 1 2]} {
    incr moved
  }
}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    incr removed
  }
}
set figures [format "eco figures: cells_added %d cells_removed %d cells_resized %d cells_moved %d nets_rerouted %d" \
  $added $removed $resized $moved [dict size $rerouted]]
puts $figures
set channel [open [report_file eco.rpt] w]
puts $channel $figures
close $channel

# Exceptions of the frozen check for this build, which the sign-off
# configuration of revision B includes: the swept cells, the cells that
# repair resized and legalization moved, and the new flops on the tree
proc toml_names {names} {
  join [lmap name [lsort $names] { format {"%s"} [string map {\\ {}} $name] }] ", "
}

set swept_names {}
set moved_names {}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend swept_names $name
  } elseif {[lrange [dict get $start_cells $name] 1 2] ne [lrange [dict get $end_cells $name] 1 2]} {
    lappend moved_names $name
  }
}
set channel [open [file join $build frozen_except.toml] w]
puts $channel "# Written by flow/me_engine/eco.tcl for this build of revision B"
puts $channel "\[frozen\]"
puts $channel "except = \[[toml_names [concat $swept_names $moved_names [lmap flop $new_registers { $flop getName }]]]\]"
puts $channel "reason = \"the ECO sweeps [llength $swept_names] cells that only revision A's logic used, repair resizes [llength $moved_names] cells that legalization then moves, and the [llength $new_registers] flops of the deferral counter join the clock tree's leaves\""
close $channel

# The database and the DEF are written before extraction, as at the finish stage
save_stage final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $build final.spef]
write_spef $spef
read_spef $spef
report_stage final
report_clock_skew -digits 1 > [report_file final_clock_skew.rpt]
