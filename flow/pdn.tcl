add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Straps alternate VDD and VSS every half pitch, a VDD strap a quarter pitch before the die
# centre, so that every bump on the checkerboard has M9 straps of its net under its pad.
# Returns the net of the first strap from the core edge and its offset.
proc strap_start {middle origin pitch} {
  set vdd [expr {fmod(fmod($middle - $pitch / 4.0 - $origin, $pitch) + $pitch, $pitch)}]
  return [list [expr {$vdd < $pitch / 2.0 ? "POWER" : "GROUND"}] [expr {fmod($vdd, $pitch / 2.0)}]]
}
lassign [strap_start $middle_x $core_x0 $m8_strap_pitch] m8_first m8_offset
lassign [strap_start $middle_y $core_y0 $m9_strap_pitch] m9_first m9_offset

# M8 runs across the rails, so that every rail and every sram pin stacks straight up to each M8
# strap of its net that crosses it, with nothing but vias on M3 to M7. The grid generator lays
# straps along a layer's routing direction, and no signal is routed above M7, so the directions
# of M8 and M9 are swapped while the grid is built and restored after.
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
$m8 setDirection VERTICAL
$m9 setDirection HORIZONTAL

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2.0 - $m8_strap_width}] \
  -pitch $m8_strap_pitch -offset $m8_offset -starts_with $m8_first -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$m9_strap_pitch / 2.0 - $m9_strap_width}] \
  -pitch $m9_strap_pitch -offset $m9_offset -starts_with $m9_first -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# The stacks use the kit's single-cut vias in arrays, because the generated M5-M6 via takes one
# cut whatever the pitch. A cut pitch of 0.114 um keeps the V6 to V8 arrays at the spacing that
# the rule deck asks for.
add_pdn_connect -grid core -layers {M2 M8} -cut_pitch $stack_cut_pitch -max_columns $rail_stack_columns -fixed_vias VIA56
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# The slice 1 and slice 2 alu srams stand back to back, and a stack inside one sram's halo is
# dropped, so the sram grid keeps only a thin margin.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo $sram_grid_halo
add_pdn_connect -grid sram -layers {M4 M8} -cut_pitch $stack_cut_pitch -max_columns $sram_stack_columns -fixed_vias VIA56
pdngen

$m8 setDirection HORIZONTAL
$m9 setDirection VERTICAL
