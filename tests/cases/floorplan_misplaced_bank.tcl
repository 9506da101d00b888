# Bank 3 slid 4 um west into its pin channel and mirrored, and one logic cell
# dropped beside bank 0, inside its halo

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {g_bank\\?\[3\\?\]} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [expr {[lindex $location 0] - 4 * $dbu}] [lindex $location 1]
    $inst setPlacementStatus FIRM
  }
}

# The channel feet carry a placement blockage, so the moved bank meets no cell
# there, and the halo gets a cell of its own
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {g_bank\\?\[0\\?\]} [$inst getName]]} {
    set bank [$inst getBBox]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "NAND2x*" [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$bank xMax] + $dbu / 4}] [expr {([$bank yMin] + [$bank yMax]) / 2}]
    break
  }
}
