source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source scripts/clock_groups.tcl
source scripts/stage_checks.tcl
source scripts/stage_report.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(ECO_STAGE)
set route [expr {$::env(ECO_ROUTE) eq "1"}]

# the database that the ECO edits: release 1.1's final stage, or an earlier ECO's
if {[info exists ::env(ECO_START)]} {
  read_db $::env(ECO_START)
} else {
  read_db $results/final.odb
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]

# every cell's master and place, and every net's pins, before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
foreach net [$block getNets] {
  set before_pins([$net getName]) [net_pins $net]
}
set before_places [cell_places]

# the edits
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 130 "ECO names a cell that the database lacks: $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 131 "ECO names a pin that $inst_name lacks: $pin"
  }
  return $iterm
}

proc eco_cut {inst_name pin net_name} {
  if {[string match $::spare_prefix* $inst_name]} {
    utl::error FLW 132 "eco_cut is for the base cells, not the spare $inst_name"
  }
  if {[[ord::get_db_block] findNet $net_name] ne "NULL"} {
    utl::error FLW 133 "the cut's new net $net_name exists already"
  }
  set iterm [eco_pin $inst_name $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  utl::info FLW 134 "cut $inst_name/$pin from [$old getName] onto $net_name"
}

# one pin of a cell onto a net that exists already
proc eco_join {inst_name pin net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 150 "eco_join names a net that the database lacks: $net_name"
  }
  set iterm [eco_pin $inst_name $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 151 "joined $inst_name/$pin from [$old getName] onto $net_name"
}

# A used spare's pins leave the group's tie net. The spares are marked untouchable for repair,
# which the database also applies to connections, so the mark is lifted for the edit.
proc eco_spare {spare connections} {
  set inst [[ord::get_db_block] findInst $spare]
  if {$inst eq "NULL" || ![string match $::spare_prefix* $spare]} {
    utl::error FLW 135 "ECO names no spare cell: $spare"
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $connections {
    set iterm [eco_pin $spare $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect [eco_net $net_name]
  }
  $inst setDoNotTouch 1
  utl::info FLW 136 "spare $spare \[[[$inst getMaster] getName]\]: $connections"
}

if {$route} {
  global_route -start_incremental
}
source $::env(ECO_SCRIPT)

# nothing added, removed, moved or resized
set after_places [cell_places]
if {$after_places ne $before_places} {
  utl::error FLW 137 "the ECO changed a cell's master or place"
}

# nets whose pins changed, and the new ones
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists before_pins($name)] || $before_pins($name) ne [net_pins $net]} {
    lappend touched $net
  }
}
set out [open $reports/${stage}_nets.txt w]
foreach net $touched {
  puts $out "[$net getName] [net_pins $net]"
}
close $out
utl::info FLW 138 "[llength $touched] nets with changed pins"

# a tie net that a used spare left may be empty, or hold the tie cell alone
foreach net $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    utl::error FLW 139 "the ECO left net [$net getName] without pins"
  }
}
check_unloaded_cells [list ${spare_prefix}*]

if {$route} {
  # the touched nets' wires are removed and routed again, on the layers of the change
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set eco_layers M2-M4
  set_routing_layers -signal $eco_layers
  route_globally -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
  detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
  set markers [router_markers $reports/${stage}_drc.rpt]
  set antenna_nets [check_antennas -report_file $reports/${stage}_antenna.rpt]
  global_connect
  check_placement -verbose
  check_supplies
}

write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells $fill_cells $results/$stage.v

if {$route} {
  write_sdc $results/$stage.sdc
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/$stage.spef
  foreach scene {ss ff} {
    read_spef -corner $scene $results/$stage.spef
  }
  report_stage $stage
  set summary [open $reports/${stage}_summary.txt a]
  puts $summary "$stage: [llength $touched] nets routed again on $eco_layers, $markers router violations, $antenna_nets antenna violations"
  close $summary
  foreach scene {ss ff} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 10 > $reports/${stage}_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -format end -group_path_count 10 > $reports/${stage}_hold_$scene.rpt
    foreach net $touched {
      lappend touched_names [$net getName]
    }
  }
  report_checks -path_delay max -scenes ss -through [get_nets [lsort -unique $touched_names]] -group_path_count 20 \
    -format end > $reports/${stage}_touched_setup_ss.rpt
  report_checks -path_delay min -scenes ff -through [get_nets [lsort -unique $touched_names]] -group_path_count 20 \
    -format end > $reports/${stage}_touched_hold_ff.rpt
}
