source flow/settings.tcl
source flow/read_kit.tcl
source scripts/clock_groups.tcl
source scripts/stage_checks.tcl
source flow/modes.tcl

read_db $::env(RESULTS_DIR)/floorplan.odb
read_stage_constraints place
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, then pins next to their logic unless the pin map holds them
global_placement -density $place_density
if {![file exists $pin_map_file]} {
  source flow/pins.tcl
}

# scan chains by location, then place again with them
source scripts/scan_stitch.tcl

# Timing repair may rebuffer a crossing's net and move the first stage onto an inverter pair,
# which breaks the synchronizer's structure, so the nets into the first stages are left alone.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL" && [matches_any [$inst getName] $crossing_first_stages]} {
    [$data getNet] setDoNotTouch 1
    incr held
  }
}
utl::info FLW 56 "$held nets into synchronizer first stages left untouched"

# a buffer between each port and its logic
buffer_ports
global_placement -density $place_density -timing_driven -incremental

estimate_parasitics -placement
set_max_fanout $scan_en_fanout [current_design]
repair_design
global_connect
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
check_endpoints
check_unloaded_cells $spare_cells
check_macros
check_supplies
report_utilization place

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
write_verilog $::env(RESULTS_DIR)/place.v
write_sdc $::env(RESULTS_DIR)/place.sdc

# timing at the slow corner, ideal clocks
set reports $::env(REPORTS_DIR)
report_worst_slack -max
report_tns
foreach clock {core_clk fabric_clk test_clk} {
  report_checks -path_delay max -path_group $clock -format end -group_path_count 10 > $reports/place_$clock.rpt
}
report_checks -path_delay max -from [get_cells $wakeup_loop_registers] -to [get_cells $wakeup_loop_registers] \
  -path_group core_clk -fields {slew cap fanout} > $reports/place_wakeup_loop.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# congestion estimate; the unbuffered clock nets are left out
global_route -allow_congestion -verbose -skip_large_fanout_nets $route_estimate_fanout
