# the load copy of slice 2 mirrored in place, so that its pins face away from its logic
set inst [[ord::get_db_block] findInst {u_core.g_slice\[2\].u_sram_load.u_macro}]
set west [[$inst getBBox] xMin]
$inst setPlacementStatus PLACED
$inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $west - [[$inst getBBox] xMin]}] $y
