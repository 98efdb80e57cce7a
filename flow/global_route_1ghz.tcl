source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source scripts/clock_groups.tcl
source scripts/stage_checks.tcl
source scripts/stage_report.tcl
source flow/modes.tcl

read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_stage_constraints global_route
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $dont_use_cells
free_hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(REPORTS_DIR)

# The trial goes on past an overflow, which is reported, because no detailed route follows.
proc route_with_overflow {stage args} {
  utl::teeStringBegin
  global_route {*}$args -allow_congestion -verbose
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+[0-9]+\s+[0-9]+\s+([0-9.]+)%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)\s*$} $log -> usage overflow]} {
    utl::error FLW 310 "global routing printed no congestion total"
  }
  utl::info FLW 311 "$stage: overflow $overflow, usage $usage%"
  set summary [open $::env(REPORTS_DIR)/${stage}_overflow.txt w]
  puts $summary "$stage: overflow $overflow, usage $usage%"
  close $summary
}

# global route with the adjustments of the routing stage
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
route_with_overflow global_route -congestion_iterations $route_iterations -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# repair on the global routes, then the touched nets are routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes
repair_hold $hold_margin
detailed_placement
check_placement -verbose
route_with_overflow global_route_repaired -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
global_connect

# The trial stops here, so the estimates of each corner are kept as SPEF for the timing
# reports, which read the database again under the functional constraints.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/global_route.spef
check_supplies
report_utilization global_route
report_stage global_route_repaired

write_db $::env(RESULTS_DIR)/global_route.odb
write_def $::env(RESULTS_DIR)/global_route.def
write_verilog $::env(RESULTS_DIR)/global_route.v
foreach scene {ss ff} {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 10 > $reports/global_route_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10 > $reports/global_route_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
