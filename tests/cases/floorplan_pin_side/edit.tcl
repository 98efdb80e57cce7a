# a dispatch input moved from the north edge to the south edge
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name {disp_valid[0]} -layer M5 -location [list [expr {[$die xMax] / 2.0 / $dbu + 0.012}] 0.0] -pin_size {0.024 0.024}
