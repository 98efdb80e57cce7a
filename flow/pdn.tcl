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

# M8 spreads the bump current across the M9 straps
set m8_pitch [expr {$m8_strap_rows * $row_height}]
set m8_spacing [expr {$m8_pitch / 2.0 - $m8_strap_width}]
set m8_offset [expr {$m8_spacing / 2.0}]

# The rails reach the mesh through M7 straps, because a stack from the rails straight to M9
# would pass through the wide M8 straps of the other net.
set m7_spacing [expr {$m7_strap_pitch / 2.0 - $m7_strap_width}]
set m7_offset [expr {$m7_spacing / 2.0}]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_spacing -pitch $m7_strap_pitch -offset $m7_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $m9_spacing -pitch $strap_pitch -offset $m9_offset -starts_with $m9_first -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.114 0.114} -max_columns $stack_columns
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each sram draws its current through the middle of its M4 pins, so wide M5 straps cross
# every pin and join the M8 straps above with many cuts.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.114 0.114}
pdngen
