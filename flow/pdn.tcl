add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set core_x0 [expr {[$core xMin] / double($dbu)}]

# M9 straps alternate VDD and VSS every half pitch, a VDD strap a quarter pitch west of the
# die centre, so that every bump on the 50 um checkerboard has straps of its net under its pad;
# the first strap is the one of either net nearest the core edge, so both nets reach every sram
set half_pitch [expr {$strap_pitch / 2.0}]
set m9_spacing [expr {$half_pitch - $strap_width}]
set vdd_offset [expr {fmod(fmod($middle_x - $strap_pitch / 4.0 - $core_x0, $strap_pitch) + $strap_pitch, $strap_pitch)}]
set m9_first [expr {$vdd_offset < $half_pitch ? "POWER" : "GROUND"}]
set m9_offset [expr {fmod($vdd_offset, $half_pitch)}]

# M8 runs parallel to the rails, so each M8 strap lies over a rail of its own net (VSS rails
# at the core origin, VDD one row up) and the stacks from the other net's rails pass beside it
set m8_pitch [expr {4.0 * $row_height}]
set m8_spacing [expr {$row_height - $rail_strap_width}]
set m8_offset [expr {$row_height - $rail_strap_width / 2.0}]

# rails and M9 first: with M8 in the same grid the generator takes every rail under an M8
# strap for an unconnected channel and stops
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -voltage_domains CORE -pins [lindex $supply_layers end]
add_pdn_stripe -grid rails -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid rails -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid rails -layer M9 -width $strap_width -spacing $m9_spacing -pitch $strap_pitch -offset $m9_offset -starts_with $m9_first -extend_to_boundary
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns $stack_columns
pdngen

# M8 mesh, the same M9 straps and the sram grids
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $rail_strap_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid mesh -layer M9 -width $strap_width -spacing $m9_spacing -pitch $strap_pitch -offset $m9_offset -starts_with $m9_first -extend_to_boundary
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.114 0.114}
pdngen -dont_add_pins
