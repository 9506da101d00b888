# Bottom-row engine u_engine5 turned R0 in its own slot, so its pins face the south strip

set engine [[ord::get_db_block] findInst u_engine5]
lassign [$engine getLocation] x y
$engine setPlacementStatus PLACED
$engine setOrient R0
$engine setLocation $x $y
$engine setPlacementStatus FIRM
