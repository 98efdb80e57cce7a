source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source scripts/clock_groups.tcl
source scripts/stage_checks.tcl
source scripts/stage_report.tcl
source flow/modes.tcl

read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_stage_constraints route
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $dont_use_cells
free_hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(REPORTS_DIR)

# The upper layers keep their full capacity because timing-driven layer assignment fills
# them, and their wider pitch makes a cut there cost a whole track at each gcell edge.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
route_globally -congestion_iterations $route_iterations -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# repair on the global routes, then the touched nets are routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes
repair_hold $hold_margin
detailed_placement
check_placement -verbose
route_globally -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
global_connect

estimate_parasitics -global_routing
report_stage global_route_repaired
write_db $::env(RESULTS_DIR)/global_route.odb
write_def $::env(RESULTS_DIR)/global_route.def
foreach scene {ss ff} {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 10 > $reports/global_route_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10 > $reports/global_route_hold_$scene.rpt
}

# ASAP7's technology LEF has no antenna rules, so the check below is expected to find none
# and no diode cell exists in the kit to repair with
set antenna_nets [check_antennas -report_file $reports/global_route_antenna.rpt]
utl::info FLW 70 "antenna violations at global route: $antenna_nets"

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
set antenna_nets [check_antennas -report_file $reports/route_antenna.rpt]
utl::info FLW 71 "antenna violations after detailed route: $antenna_nets"

set markers [router_markers $reports/route_drc.rpt]

check_placement -verbose
global_connect
check_supplies
report_utilization route

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def

estimate_parasitics -global_routing
report_stage route
set summary [open $reports/route_summary.txt a]
puts $summary "route: $markers router violations, $antenna_nets antenna violations"
close $summary
