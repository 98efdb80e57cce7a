source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source scripts/clock_groups.tcl
source scripts/stage_checks.tcl
source scripts/stage_report.tcl
source flow/modes.tcl

read_db $::env(RESULTS_DIR)/route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# Every row is filled and the taps stay. Decap cells are left out because they can break
# spacing to wires that are already routed.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_unloaded_cells $spare_cells
check_supplies
report_utilization final

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
write_sdc $results/final.sdc

# With FLOW_EXTRACTION=open the SPEF is written by the open extractor after this stage, and the
# stage that reads it reports the timing.
if {[open_extraction]} {
  utl::info FLW 202 "final: timing is reported on the open extractor's SPEF by the next stage"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/final.spef
  foreach scene {ss ff} {
    read_spef -corner $scene $results/final.spef
  }

  report_stage final
  report_clock_skew > $reports/final_skew.rpt
  report_clock_skew -hold >> $reports/final_skew.rpt
  foreach scene {ss ff} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 10 > $reports/final_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -format end -group_path_count 10 > $reports/final_hold_$scene.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 1 -fields {slew cap fanout} > $reports/final_setup_paths_$scene.rpt
  }
  report_checks -path_delay max -scenes ss -from [get_cells $wakeup_loop_registers] -to [get_cells $wakeup_loop_registers] \
    -path_group core_clk -fields {slew cap fanout} > $reports/final_wakeup_loop.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
  report_design_area
}
