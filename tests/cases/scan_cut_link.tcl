# One scan link cut: the SI pin of a flop inside a chain is left open

set cut ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set cut $inst
  break
}
if {$cut eq ""} {
  error "no chain link to cut"
}
[$cut findITerm SI] disconnect
puts "cut the scan link into [$cut getName]"
