# Engine utilization of a placed or routed DEF

source [file join [file dirname [info script]] layout_read.tcl]

# The specification's target is 55%. We accept 3 points either way, which is
# about 5% of the cell area or 4 um of engine height. A larger miss means the
# engine height should be derived again from the cell area.
set target 55.0
set lowest 52.0
set highest 58.0

if {[catch {read_layout $::env(CHECK_DEF)} message]} {
  puts "utilization FAIL: $message"
  exit 1
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc area_um2 {width height} {
  expr {double($width) * $height / $::dbu / $::dbu}
}

# The DEF keeps no core box, and rows stop below the bank row, so the core
# is the die less the rows' margin on every side
set rows [$block getRows]
if {[llength $rows] == 0} {
  puts "utilization FAIL: [file tail $::env(CHECK_DEF)] has no rows"
  exit 1
}
set die [$block getDieArea]
set left [[[lindex $rows 0] getBBox] xMin]
set bottom [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
  set left [expr {min($left, [[$row getBBox] xMin])}]
  set bottom [expr {min($bottom, [[$row getBBox] yMin])}]
}
set margin_x [expr {$left - [$die xMin]}]
set margin_y [expr {$bottom - [$die yMin]}]
set core_area [area_um2 [expr {[$die dx] - 2 * $margin_x}] [expr {[$die dy] - 2 * $margin_y}]]

# Standard cells with taps; fill and decap are spacers in the kit's LEF
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set figures [format "%.1f%% (%.0f um2 of cells over %.0f um2 core less %.0f um2 macros, target %.0f%%, band %.0f to %.0f%%)" \
  $utilization $cell_area $core_area $macro_area $target $lowest $highest]
if {$utilization < $lowest || $utilization > $highest} {
  puts "utilization FAIL: $figures"
  exit 1
}
puts "utilization PASS: $figures"
