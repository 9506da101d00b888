# me_engine floorplan: outline, macros, keep-outs, taps, grid, pins, scan flops

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints

# Sizes
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $current_master] current_width current_height
lassign [master_size $tag_master] tag_width tag_height
lassign [site_size $site] site_width row_height

set core_width [snap_up [expr {8 * $bank_width + 4 * $pin_channel}] $site_width]
set channel [expr {($core_width - 8 * $bank_width) / 4}]
set macro_area [total_macro_area]
set cell_area [netlist_cell_area 1]

# The bank row spans the core width: four facing pairs (MY, R0), each pair
# sharing one pin channel. The current-block buffers stand under the
# back-to-back banks 1-2 and 5-6 with their pins towards the middle channels,
# and the tag SRAMs sit back to back in the middle of the strip along the
# spine edge, pins outwards.
proc build_outline {core_height} {
  global core_margin core_width channel site bank_width bank_height \
    current_width current_height tag_width tag_height macro_halo tap_master \
    tap_distance bank_master current_master tag_master channel_boxes

  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $::platform/openRoad/make_tracks.tcl

  set left $core_margin
  set bottom $core_margin
  set top [expr {$core_margin + $core_height}]
  set bank_y [expr {$top - $bank_height}]

  set channel_boxes {}
  set x $left
  set banks [macros_of $bank_master]
  foreach {west east} $banks {
    place_macro_at $west $x $bank_y MY
    set x [expr {$x + $bank_width}]
    set bank_y [lindex [macro_box $west] 1]
    lappend channel_boxes [list $x $bank_y [expr {$x + $channel}] $top]
    set x [expr {$x + $channel}]
    place_macro_at $east $x $bank_y R0
    set x [expr {$x + $bank_width}]
  }

  set current_y [expr {$bank_y - $current_height}]
  foreach buffer [macros_of $current_master] pair {1 5} orientation {MY R0} {
    set pair_left [lindex [lindex $channel_boxes [expr {$pair / 2}]] 2]
    set pair_center [expr {$pair_left + $bank_width}]
    place_macro_at $buffer [expr {$pair_center - $current_width / 2}] $current_y $orientation
  }

  set middle [expr {$left + $core_width / 2}]
  set tag_y [expr {$bottom + ($current_y - $bottom - $tag_height) / 2}]
  foreach tag [macros_of $tag_master] x [list [expr {$middle - $tag_width}] $middle] orientation {R0 MY} {
    place_macro_at $tag $x $tag_y $orientation
  }

  foreach box $channel_boxes {
    cut_rows_in_box {*}$box
  }
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
}

# Core height for the target utilization of the routed engine (cells over
# core less macros), with the tap area taken from a first outline. The macro
# stack and a strip for the tags set the least height.
if {[llength [macros_of $bank_master]] != 8 || [llength [macros_of $current_master]] != 2 || [llength [macros_of $tag_master]] != 2} {
  error "expected 8 banks, 2 current-block buffers and 2 tag SRAMs"
}
set least_height [expr {$bank_height + $current_height + $tag_height + 4 * $macro_halo}]
set tap_area 0.0
for {set attempt 0} {$attempt < 3} {incr attempt} {
  set routed_area [expr {($cell_area + $tap_area) * $routed_growth}]
  set core_height [snap_up [expr {($macro_area + $routed_area / $target_utilization) / $core_width}] $row_height]
  if {$core_height < $least_height} {
    puts "outline: the macro stack sets the height, utilization falls below target"
    set core_height [snap_up $least_height $row_height]
  }
  build_outline $core_height
  set tap_area [master_area CORE_WELLTAP]
  set free_area [expr {$core_width * $core_height - $macro_area}]
  set utilization [expr {($cell_area + $tap_area) / $free_area}]
  set planned [expr {$routed_area / $free_area}]
  puts [format "outline %.3f x %.3f um, cells %.1f um2, taps %.1f um2, utilization %.2f%% now, %.2f%% planned after routing" \
    $core_width $core_height $cell_area $tap_area [expr {100 * $utilization}] [expr {100 * $planned}]]
  if {abs($planned - $target_utilization) < 0.005 || $core_height == [snap_up $least_height $row_height]} {
    break
  }
  remove_insts_of_type CORE_WELLTAP
  remove_rows
}

source [file join [file dirname [info script]] pdn.tcl]

# Pins on the spine edge, the clock on the M5 track nearest its middle
set_routing_layers -signal $signal_layers -clock $clock_layers
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $pin_layer]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
lassign [[[ord::get_db_block] findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step
set middle [expr {round(($core_margin + $core_width / 2) * $dbu)}]
set clock_x [expr {double($track_origin + round(double($middle - $track_origin) / $track_step) * $track_step) / $dbu}]
place_pin -pin_name core_clk -layer $pin_layer -location [list $clock_x [expr {2 * $pin_width}]] \
  -pin_size [list $pin_width [expr {4 * $pin_width}]]
place_pins -hor_layers $side_pin_layer -ver_layers $pin_layer \
  -exclude left:* -exclude right:* -exclude top:*

# No cells in the banks' halo band at the channel feet. There the rows run
# 8 um between two macro halos with one M5 strap of each net, and their
# rails dropped 6.4 mV, the most in the engine. The band is blocked between
# its end caps rather than cut from the rows, because fewer taps move the
# pins.
set block [ord::get_db_block]
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  set band_bottom [expr {round(($y1 - $macro_halo) * $dbu)}]
  set band_top [expr {round($y1 * $dbu)}]
  set band_left [expr {round($x1 * $dbu)}]
  set band_right [expr {round($x2 * $dbu)}]
  set left $band_left
  set right $band_right
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[[$inst getMaster] isBlock] || ![$inst isFixed] || [$cell yMax] <= $band_bottom || [$cell yMin] >= $band_top ||
        [$cell xMax] <= $band_left || [$cell xMin] >= $band_right} {
      continue
    }
    if {[$cell xMin] - $band_left < $band_right - [$cell xMax]} {
      set left [expr {max($left, [$cell xMax])}]
    } else {
      set right [expr {min($right, [$cell xMin])}]
    }
  }
  odb::dbBlockage_create $block $left $band_bottom $right $band_top
}

set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

save_stage floorplan
report_stage floorplan
