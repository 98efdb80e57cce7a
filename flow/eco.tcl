source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source scripts/clock_groups.tcl
source scripts/stage_checks.tcl
source scripts/stage_report.tcl
source flow/modes.tcl

read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_stage_constraints eco $::env(RESULTS_DIR)/final.spef
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $dont_use_cells
free_hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

read_scene_parasitics $results/final.spef
report_stage eco_start

# every net's pins and every cell's place before the edits
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set before_pins([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
  set before_place([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# repair on the extracted wires
# only the fill cells come out, because the command of the router also takes the decap cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes
repair_hold $hold_margin

# unchanged cells are locked while the new and resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists before_place($name)]
      && [lindex $before_place($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the wires of every net whose pins changed or moved are removed and routed again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists before_pins($name)] || $before_pins($name) ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {$before_place([$inst getName]) ne $place} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLW 80 "$touched nets to route again"
route_globally -end_incremental -congestion_report_file $reports/eco_congestion.rpt

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
set markers [router_markers $reports/eco_drc.rpt]
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
report_utilization eco

write_db $results/eco.odb
write_def $results/eco.def
write_verilog -remove_cells $fill_cells $results/eco.v
write_sdc $results/eco.sdc

# With FLOW_EXTRACTION=open the open extractor writes the SPEF after this stage, and the timing
# is reported on it there.
set summary [open $reports/eco_summary.txt w]
puts $summary "eco: $touched nets routed again, $markers router violations, $antenna_nets antenna violations"
close $summary
if {![open_extraction]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/eco.spef
  read_scene_parasitics $results/eco.spef
  report_stage eco
  set summary [open $reports/eco_summary.txt a]
  puts $summary "eco: $touched nets routed again, $markers router violations, $antenna_nets antenna violations"
  close $summary
  foreach scene {ss ff} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 10 > $reports/eco_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -format end -group_path_count 10 > $reports/eco_hold_$scene.rpt
  }
}
