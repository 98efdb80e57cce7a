# a bus input moved down the west edge, in front of the slice 1 alu copy
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst {u_core.g_slice\[1\].u_sram_alu.u_macro}] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
place_pin -pin_name ahb_hsel -layer M4 -location [list 0.0 $y] -pin_size {0.024 0.024}
