source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source scripts/clock_groups.tcl
source scripts/stage_checks.tcl
source scripts/stage_report.tcl
source flow/modes.tcl

read_db $::env(RESULTS_DIR)/place.odb
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
free_hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The srams are taken off their slice gate while the tree is built, because the builder
# would otherwise put them on a short branch of their own, clocked well ahead of the flops.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 60 "sram [$inst getName] has no net on $pin"
    }
    lappend sram_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}

set cts_tool_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)/cts_options.tcl
}
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_tool_options
source flow/clock_branches.tcl

# Each sram gets a buffer of its own beside its clock pins, fed from a net some levels above the
# nearest leaf of its gate's tree, because a leaf net would also have to carry the 25 fF pins and a
# long wire, and because the sram's own buffer and wire would otherwise clock it after its flops.
proc nearest_leaf {root pin_x pin_y} {
  set best $root
  set best_distance inf
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        incr registers
      }
    }
    if {$registers == 0 || $net eq $root} {
      continue
    }
    lassign [[[net_driver $net] getInst] getLocation] x y
    set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set dbu [$block getDbUnitsPerMicron]
set index 0
foreach inst_name [lsort -unique [lmap entry $sram_clocks {lindex $entry 0}]] {
  set inst [$block findInst $inst_name]
  set pins {}
  set root ""
  foreach entry $sram_clocks {
    lassign $entry name pin net_name
    if {$name eq $inst_name} {
      lappend pins [$inst findITerm $pin]
      set root [$block findNet $net_name]
    }
  }
  set box [[lindex $pins 0] getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set feed [nearest_leaf $root $pin_x $pin_y]
  for {set level 0} {$level < $sram_clock_levels} {incr level} {
    set driver [net_driver $feed]
    if {$feed eq $root || $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  foreach iterm $pins {
    $iterm connect $feed
  }
  set macro_box [$inst getBBox]
  if {$pin_x < [$macro_box xCenter]} {
    set x [expr {([$macro_box xMin] / double($dbu)) - $macro_halo - 1.0}]
  } else {
    set x [expr {([$macro_box xMax] / double($dbu)) + $macro_halo + 1.0}]
  }
  set y [expr {$pin_y / double($dbu)}]
  set load_pins [lmap iterm $pins {get_pins [string map {\\ {}} "$inst_name/[[$iterm getMTerm] getName]"]}]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load_pins -location [list $x $y] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index]
  utl::info FLW 61 "$inst_name: [llength $pins] clock pins behind [get_name $buffer], fed from [$feed getName]"
  incr index
}

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
read_stage_constraints cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree

repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes
repair_hold $hold_margin
detailed_placement
source flow/decap.tcl
check_placement -verbose
global_connect

estimate_parasitics -placement
check_supplies
report_utilization cts

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
write_sdc $::env(RESULTS_DIR)/cts.sdc

set reports $::env(REPORTS_DIR)
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
foreach scene {ss ff} {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 10 > $reports/cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10 > $reports/cts_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_stage cts
