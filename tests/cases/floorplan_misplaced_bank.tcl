# Bank 3 slid 4 um west into its pin channel and mirrored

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
