# one sram mirrored so that its pins face the wrong way
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    break
  }
}
$inst setPlacementStatus PLACED
$inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
