# every register of slice 1 moved into the east half, over slice 3
set block [ord::get_db_block]
set half [expr {[[$block getCoreArea] dx] / 2}]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && ![[$inst getMaster] isBlock] && [clock_group $clock] eq "slice1"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $half}] $y
  }
}
