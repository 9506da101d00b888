# Macro queries and placement helpers

# Instances of one master, in the order of the indices in their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Places a macro with its lower left corner at x y (um), whatever the
# orientation. The placer moves the macro up to put its pins on track, which
# can take the top row of macros out of the core: step down a track if so.
proc place_macro_at {inst x y orientation} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_top [[[ord::get_db_block] getCoreArea] yMax]
  set pitch [expr {double([[[ord::get_db_tech] findLayer $::macro_pin_layer] getPitch]) / $dbu}]
  for {set step 0} {$step < 4} {incr step} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $step * $pitch}]] -orientation $orientation
    if {[[$inst getBBox] yMax] <= $core_top} {
      break
    }
  }
  $inst setPlacementStatus FIRM
}

proc macro_box {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

proc total_macro_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Area of the standard cells, each flop counted at the size of its scan twin
proc netlist_cell_area {scan_twin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin_name [$master getName]]
    if {$scan_twin && $twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Removes the rows inside a box (um) and keeps the pieces on either side
proc cut_rows_in_box {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box_left [expr {round($x1 * $dbu)}]
  set box_right [expr {round($x2 * $dbu)}]
  set box_bottom [expr {round($y1 * $dbu)}]
  set box_top [expr {round($y2 * $dbu)}]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $box_bottom || [$bounds yMin] >= $box_top} {
      continue
    }
    if {[$bounds xMax] <= $box_left || [$bounds xMin] >= $box_right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set origin [$row getOrigin]
    set row_left [lindex $origin 0]
    set row_y [lindex $origin 1]
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    set row_right [expr {$row_left + $sites * $site_width}]
    odb::dbRow_destroy $row

    set left_sites [expr {($box_left - $row_left) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_a $site $row_left $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_start [expr {$row_left + (($box_right - $row_left + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_right - $right_start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_b $site $right_start $row_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

proc site_size {site_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
      return [list [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]
    }
  }
  error "no site $site_name"
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc master_area {type} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq $type} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

proc remove_insts_of_type {type} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq $type} {
      odb::dbInst_destroy $inst
    }
  }
}

proc remove_rows {} {
  foreach row [[ord::get_db_block] getRows] {
    odb::dbRow_destroy $row
  }
}

# Removes the supply vias whose bottom layer is the macros' pin layer and that
# come within clearance (um) of a macro's signal pin column. Such a via's
# landing pad stands beside the pin stubs, closer than the layer's spacing
# rule, wherever a strap happens to cross the pin edge.
proc clear_vias_at_pin_edges {nets clearance} {
  set block [ord::get_db_block]
  set gap [expr {round($clearance * [$block getDbUnitsPerMicron])}]
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set left {}
    set right {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      set left [expr {$left eq "" ? [$box xMin] : min($left, [$box xMin])}]
      set right [expr {$right eq "" ? [$box xMax] : max($right, [$box xMax])}]
    }
    set outline [$inst getBBox]
    lappend columns [list [expr {$left - $gap}] [expr {$right + $gap}] [$outline yMin] [$outline yMax]]
  }

  set removed 0
  foreach net_name $nets {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne $::macro_pin_layer} {
          continue
        }
        foreach column $columns {
          lassign $column x1 x2 y1 y2
          if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  return $removed
}
