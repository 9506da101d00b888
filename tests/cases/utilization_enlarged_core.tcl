# Die and core grown 20 um to the north, with every cell left where it is

set block [ord::get_db_block]
set die [$block getDieArea]
set grow [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set larger [odb::Rect]
$larger init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $grow}]
$block setDieArea $larger
