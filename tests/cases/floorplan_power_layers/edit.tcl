# a VDD strap on M5 across the core, as a grid that joins the rails on a signal layer would have
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [$tech findLayer M5] [expr {40 * $dbu}] [expr {3 * $dbu}] [expr {40 * $dbu + 408}] [expr {130 * $dbu}] STRIPE
