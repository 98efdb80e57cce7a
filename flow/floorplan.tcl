source flow/settings.tcl
source flow/read_kit.tcl
source scripts/clock_groups.tcl
source scripts/stage_checks.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $dont_use_cells

# utilization of the frozen outline
# the outline was derived from the netlist at RTL freeze and is now a sign-off
# goal, so a later netlist only changes the utilization
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> base vt]
      && ![matches_any [$inst getName] $scan_exclude] && [dict exists $scan_twins $base]} {
    set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set tap [$db findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]

set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
set taps [expr {$core_rows * (ceil($core_width / (2.0 * $tap_distance)) + 2) * $tap_area}]
set utilization [expr {($cell_area + $scan_growth + $macro_area + $taps) / ($core_width * $core_height)}]
utl::info FLW 1 [format "outline: cells %.1f um2, scan growth %.1f, taps %.1f, macros %.1f; core %.3f x %.3f um, die %.3f x %.3f um, aspect %.4f, utilization %.2f%%" \
  $cell_area $scan_growth $taps $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] [expr {100.0 * $utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

source scripts/scan_swap.tcl

source flow/macros.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/spares.tcl

source flow/pins.tcl

source flow/pdn.tcl

source flow/bumps.tcl

check_macros
check_supplies
report_utilization floorplan

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
write_sdc $::env(RESULTS_DIR)/floorplan.sdc
