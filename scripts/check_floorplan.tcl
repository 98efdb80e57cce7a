source flow/settings.tcl
source scripts/clock_groups.tcl

# targets of the specification
set target_utilization 0.48
set target_aspect 1.2
set target_chains 16
set target_balance 0.02
set target_signal_top M7
set target_supply_layers {M8 M9}
set target_stack_width 1.0

# bounds of the placement plan, the check's own
set plan_dispatch_band 30.0
set plan_issue_band 20.0
set plan_spine_half 15.0
set plan_west_strip 20.0
set plan_slice_share 0.95
set plan_shared_share 0.80

read_lef $tech_lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $macro_lef
read_def $::env(PLACED_DEF)
if {[info exists ::env(CASE_EDIT)]} {
  source $::env(CASE_EDIT)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {passed item detail} {
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set column [expr {($core_x1 - $core_x0) / 4.0}]
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

# utilization of the floorplan, read from its DEF
set text [read [open $::env(FLOORPLAN_DEF)]]
# the outline was frozen from the design's own cells, so spare cells are counted beside it
set area 0.0
set spare_area 0.0
foreach {- name master} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)\s*[;+]} [lindex [regexp -inline {COMPONENTS.*END COMPONENTS} $text] 0]] {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    verdict 0 utilization "unknown master $master in the floorplan"
    continue
  }
  set cell_area [expr {[microns [$cell getWidth]] * [microns [$cell getHeight]]}]
  if {[string match ${spare_prefix}* $name]} {
    set spare_area [expr {$spare_area + $cell_area}]
  } else {
    set area [expr {$area + $cell_area}]
  }
}
set floorplan_core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {$area / $floorplan_core}]
verdict [expr {abs($utilization - $target_utilization) <= 0.005}] utilization \
  [format "%.2f%% of the core at the floorplan, target %.0f%%; spare cells %.1f um2 beside it" [expr {100 * $utilization}] [expr {100 * $target_utilization}] $spare_area]

# outline
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect / $target_aspect - 1.0) <= 0.005}] aspect \
  [format "die %.3f x %.3f um, aspect %.4f, target %.1f" $die_width $die_height $aspect $target_aspect]

# keep-outs: no cell inside a macro halo
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
        && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
verdict [expr {[llength $macros] == 8 && [llength $intruders] == 0}] keep-outs \
  "[llength $macros] macros with a halo of $macro_halo um, [llength $intruders] cells inside it [lrange $intruders 0 2]"

# pin sides
foreach bterm [$block getBTerms] {
  regexp {^([^\[]+)} [$bterm getName] -> base
  incr width($base)
}
proc lane {name lanes} {
  if {![regexp {^([^\[]+)\[([0-9]+)\]$} $name -> base bit]} {
    return 0
  }
  return [expr {$bit * $lanes / $::width($base)}]
}

# slices by quadrant: lanes of the north slices 1 and 3 at the ends of the north edge, and along
# the south edge from each corner sram to the middle the ports of the south slice, the pair's
# load port and the north slice
set lane_quarter {1 0 2 3}
set corner [expr {[microns [[$db findMaster $macro_master] getWidth]] + $macro_halo + $pin_edge_margin}]
set third [expr {($middle_x - $core_x0 - $corner) / 3.0}]
set west_start [expr {$core_x0 + $corner - 0.5}]
set east_start [expr {$core_x1 - $corner + 0.5}]
set alu_stretch [list \
  [list $west_start [expr {$west_start + $third + 0.5}]] \
  [list [expr {$west_start + 2 * $third}] [expr {$middle_x + 0.5}]] \
  [list [expr {$east_start - $third - 0.5}] $east_start] \
  [list [expr {$middle_x - 0.5}] [expr {$east_start - 2 * $third}]]]
set load_stretch [list \
  [list [expr {$west_start + $third}] [expr {$west_start + 2 * $third + 0.5}]] \
  [list [expr {$east_start - 2 * $third - 0.5}] [expr {$east_start - $third}]]]

# no side pin in front of an sram
proc blocked_by_sram {edge along} {
  foreach macro $::macros {
    set box [$macro getBBox]
    set west [expr {[microns [$box xMin]] < $::middle_x}]
    if {($edge eq "left" && $west) || ($edge eq "right" && !$west)} {
      if {$along > [microns [$box yMin]] - $::macro_halo && $along < [microns [$box yMax]] + $::macro_halo} {
        return 1
      }
    }
  }
  return 0
}

set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [lindex [lsort -real -index 1 [list [list left $x] [list right [expr {$die_width - $x}]] [list bottom $y] [list top [expr {$die_height - $y}]]]] 0 0]
  set along [expr {$edge in {top bottom} ? $x : $y}]
  if {[matches_any $name {disp_ready disp_fusion_en disp_slice_en* core_clk core_rst_n}]} {
    set want top
    set low [expr {$middle_x - $pin_middle_width / 2.0 - 0.5}]
    set high [expr {$middle_x + $pin_middle_width / 2.0 + 0.5}]
  } elseif {[string match disp_* $name]} {
    set want top
    set low [expr {$core_x0 + [lindex $lane_quarter [lane $name 4]] * $column}]
    set high [expr {$low + $column}]
  } elseif {[string match iss_alu_* $name]} {
    set want bottom
    lassign [lindex $alu_stretch [lane $name 4]] low high
  } elseif {[string match iss_ld_* $name]} {
    set want bottom
    lassign [lindex $load_stretch [lane $name 2]] low high
  } elseif {[string match lret_* $name]} {
    set want right
    set low [expr {$middle_y - $spine_pin_height / 2.0 - 0.5}]
    set high [expr {$middle_y + $spine_pin_height / 2.0 + 0.5}]
  } elseif {[matches_any $name {ahb_* fabric_clk fabric_rst_n}]} {
    set want left
    set low $middle_y
    set high $die_height
  } elseif {[matches_any $name {tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}]} {
    set want left
    set low 0.0
    set high $middle_y
  } else {
    lappend misplaced "$name has no side"
    continue
  }
  incr counted
  if {$edge ne $want || $along < $low || $along > $high} {
    lappend misplaced [format "%s on the %s edge at %.2f, wanted %s %.2f to %.2f" $name $edge $along $want $low $high]
  } elseif {[blocked_by_sram $edge $along]} {
    lappend misplaced [format "%s on the %s edge at %.2f, in front of an sram" $name $edge $along]
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" "$counted ports checked, [llength $misplaced] misplaced [lrange $misplaced 0 2]"

# srams face their logic: the mean of the cells on their signal nets lies beyond the pin edge
# tie cells are left out, because they sit at the pins in either orientation
set wrong {}
set least ""
foreach macro $macros {
  set box [$macro getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pin_x 0.0
  set pin_y 0.0
  set cell_x 0.0
  set cell_y 0.0
  set pins 0
  set cells 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {rclk wclk}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pins
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [[$inst getMaster] isBlock] || [regexp {^TIE} [[$inst getMaster] getName]]} {
        continue
      }
      set cell_box [$inst getBBox]
      set cell_x [expr {$cell_x + ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
      set cell_y [expr {$cell_y + ([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
      incr cells
    }
  }
  if {$pins == 0 || $cells == 0} {
    lappend wrong "[$macro getName] has no connected pins"
    continue
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]
  if {abs($pin_x - $centre_x) >= abs($pin_y - $centre_y)} {
    set lead [microns [expr {($cell_x / $cells - $pin_x) * ($pin_x < $centre_x ? -1 : 1)}]]
  } else {
    set lead [microns [expr {($cell_y / $cells - $pin_y) * ($pin_y < $centre_y ? -1 : 1)}]]
  }
  if {$least eq "" || $lead < [lindex $least 0]} {
    set least [list $lead [$macro getName]]
  }
  if {$lead <= 0} {
    lappend wrong [format "%s (%s) has its logic %.2f um behind its pin edge" [$macro getName] [$macro getOrient] [expr {-$lead}]]
  }
}
if {$least eq ""} {
  set least {0.0 none}
}
verdict [expr {[llength $wrong] == 0 && [llength $macros] == 8}] "macro orientation" \
  [format "%d srams, %d facing away, logic at least %.2f um beyond the pin edge (%s) %s" [llength $macros] [llength $wrong] [lindex $least 0] [lindex $least 1] [lrange $wrong 0 1]]

# scan chains, traced through buffers, inverters and the output gates from scan_in to scan_out
# the cell reached from a pin's net back through buffers, or the port that drives it
proc buffered_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {![regexp {^BUF} [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

proc enabled_by_shift {inst} {
  set gate [[ord::get_db_block] findInst ${::scan_out_enable}_gate]
  if {$gate eq "NULL" || [buffered_source [$inst findITerm B]] ne [$gate getName]} {
    return 0
  }
  set inputs [lsort [list [buffered_source [$gate findITerm A]] [buffered_source [$gate findITerm B]]]]
  return [expr {$inputs eq {scan_en test_mode}}]
}

proc net_sinks {net} {
  global scan_out_gate
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master] || ($master eq $scan_out_gate && $pin eq "A" && [enabled_by_shift $inst])} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $sinks
}

# spare flops stay off the chains and the scan_en tree
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set lengths {}
set chain_faults {}
set seen 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] unconnected"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last_group 99
  set last ""
  while {1} {
    set sinks [net_sinks $net]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set inst [lindex $flops 0 1]
      set group [shift_group_index [clock_group [$inst findITerm CLK]]]
      if {$group < 0 || $group > $last_group} {
        lappend chain_faults "chain $chain runs from group $last_group into $group at [$inst getName]"
      }
      set last_group $group
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || $length > $scan_flops} {
        lappend chain_faults "chain $chain breaks at [$inst getName]"
        break
      }
    } elseif {[llength $flops] == 0 && $ports eq [list [list port scan_out\[$chain\]]]} {
      break
    } else {
      lappend chain_faults "chain $chain forks or ends after $length flops ([llength $flops] flops, ports [join $ports])"
      break
    }
  }
  if {$last ne "" && [matches_any [$last getName] $sync_first_stages]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr seen $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
verdict [expr {[llength $lengths] == $target_chains && $spread <= $target_balance && $seen == $scan_flops && $scan_chains == $target_chains}] "chain balance" \
  [format "%d chains of %d to %d flops (spread %.2f%%), %d of %d scan flops on them, %d spare flops left out" [llength $lengths] $shortest $longest [expr {100 * $spread}] $seen $scan_flops $spare_flops]
verdict [expr {[llength $chain_faults] == 0}] "chain order" "[llength $chain_faults] faults [lrange $chain_faults 0 2]"

# scan_en reaches every scan flop through a buffer tree
set widest 0
set reached 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [$inst findITerm SI] ne "NULL"} {
      incr reached
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
verdict [expr {$reached == $scan_flops && $widest <= $scan_en_fanout}] "scan_en tree" \
  "reaches $reached of $scan_flops scan flops, largest fanout $widest, limit $scan_en_fanout"

# routing layers
proc layer_range {range} {
  lassign [split $range -] low high
  return [list [string range $low 1 end] [string range $high 1 end]]
}
set top [string range $target_signal_top 1 end]
set layer_faults {}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [layer_range $range] low high
  if {$low < 1 || $high > $top} {
    lappend layer_faults "$kind layers $range"
  }
}
if {$top_signal_layer ne $target_signal_top || $supply_layers ne $target_supply_layers || $pin_hor_layer > $target_signal_top || $pin_ver_layer > $target_signal_top} {
  lappend layer_faults "settings $top_signal_layer, supply $supply_layers, pins $pin_hor_layer $pin_ver_layer"
}
set limits [read [open signoff/shikra_iq.limits.toml]]
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> limit_top] || $limit_top ne $target_signal_top} {
  lappend layer_faults "limits file gives no top layer of $target_signal_top"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[string range [[$box getTechLayer] getName] 1 end] > $top} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {[llength $layer_faults] == 0}] "routing layers" \
  "signals $signal_layers, clocks $clock_layers, supply $supply_layers; [llength $layer_faults] faults [lrange $layer_faults 0 2]"

# power layers: above the rails, supply nets cross M3 to M7 only as via stacks, each from a rail
# (M2) or an sram supply pin up to the first supply layer and no wider than the limit on any layer
# between; the small patches that the grid generator adds to a stack for minimum area count as
# part of it
proc layer_level {layer} {
  if {![regexp {^M([0-9])$} [$layer getName] -> level]} {
    return 0
  }
  return $level
}

# bottom level of a via, and the widest metal of the via on its bottom and on its top layer
proc via_metal {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  set low [layer_level [$via getBottomLayer]]
  set extent(bottom) 0
  set extent(top) 0
  foreach shape [$via getBoxes] {
    set level [layer_level [$shape getTechLayer]]
    if {$level == 0} {
      continue
    }
    set side [expr {$level == $low ? "bottom" : "top"}]
    set extent($side) [expr {max($extent($side), [$shape getDX], [$shape getDY])}]
  }
  return [list $low $extent(bottom) $extent(top)]
}

set stack_limit [expr {round($target_stack_width * $dbu)}]
set first_supply [string range [lindex $target_supply_layers 0] 1 end]
set stack_bases {2}
foreach macro $macros {
  foreach mterm [[$macro getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend stack_bases [layer_level [$geometry getTechLayer]]
      }
    }
  }
}
set stack_bases [lsort -unique -integer $stack_bases]
set grid_faults {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    lappend grid_faults "[$net getName] has routed wires"
  }
  set levels [dict create]
  set patches {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set metal [via_metal $box]
        set low [lindex $metal 0]
        if {$low >= 2 && $low <= $top} {
          dict lappend levels [$box getViaXY] $metal
        }
        continue
      }
      set level [layer_level [$box getTechLayer]]
      if {$level < 3 || $level > $top} {
        continue
      }
      if {[$box getWireShapeType] eq "DRCFILL" && max([$box getDX], [$box getDY]) <= $stack_limit} {
        lappend patches $box
      } else {
        lappend grid_faults [format "%s %s shape at %.2f %.2f" [$net getName] [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]]]
      }
    }
  }
  foreach {place vias} $levels {
    lassign $place x y
    set found [lsort -unique -integer [lmap metal $vias {lindex $metal 0}]]
    set base [lindex $found 0]
    if {$base ni $stack_bases || [lindex $found end] != $first_supply - 1 || [llength $found] != $first_supply - $base} {
      lappend grid_faults [format "%s stack at %.2f %.2f joins M%d to M%d" [$net getName] [microns $x] [microns $y] $base [expr {[lindex $found end] + 1}]]
      continue
    }
    set widest 0
    foreach metal $vias {
      lassign $metal low bottom top_extent
      if {$low > $base} {
        set widest [expr {max($widest, $bottom)}]
      }
      if {$low < $top} {
        set widest [expr {max($widest, $top_extent)}]
      }
    }
    if {$widest > $stack_limit} {
      lappend grid_faults [format "%s stack %.2f um wide at %.2f %.2f" [$net getName] [microns $widest] [microns $x] [microns $y]]
    }
    incr stacks($base)
  }
  foreach box $patches {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $levels "$x $y"]} {
      lappend grid_faults [format "%s %s patch away from a stack at %.2f %.2f" [$net getName] [[$box getTechLayer] getName] [microns $x] [microns $y]]
    }
  }
}
set counts {}
foreach base $stack_bases {
  lappend counts "[expr {[info exists stacks($base)] ? $stacks($base) : 0}] from M$base"
}
verdict [expr {[llength $grid_faults] == 0 && [info exists stacks(2)]}] "power layers" \
  "[llength $grid_faults] supply shapes on M3 to $target_signal_top other than via stacks; stacks [join $counts {, }] [lrange $grid_faults 0 2]"

# placement plan: each slice's registers in its quadrant, reaching over the spine, with the dispatch
# band on the north edge and its issue registers on the south edge of its half; shared registers
# in the dispatch band, the spine and the west strip; spare flops aside
foreach group {slice0 slice1 slice2 slice3 shared} {
  set plan_inside($group) 0
  set plan_total($group) 0
}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [[$inst getMaster] isBlock] || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set group [clock_group $clock]
  if {![info exists plan_total($group)]} {
    continue
  }
  incr plan_total($group)
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set north_band [expr {$y > $core_y1 - $plan_dispatch_band}]
  if {[regexp {^slice([0-3])$} $group -> slice]} {
    set own_half [expr {($x < $middle_x) == ($slice < 2)}]
    if {$slice % 2} {
      set own_quadrant [expr {$y >= $middle_y - $plan_spine_half}]
    } else {
      set own_quadrant [expr {$y <= $middle_y + $plan_spine_half}]
    }
    set south_band [expr {$y < $core_y0 + $plan_issue_band}]
    set planned [expr {$north_band || ($own_half && ($own_quadrant || $south_band))}]
  } else {
    set planned [expr {$north_band || abs($y - $middle_y) <= $plan_spine_half || $x < $core_x0 + $plan_west_strip}]
  }
  incr plan_inside($group) $planned
}
set plan_faults {}
set plan_shares {}
foreach {group least} [list slice0 $plan_slice_share slice1 $plan_slice_share slice2 $plan_slice_share \
    slice3 $plan_slice_share shared $plan_shared_share] {
  set share [expr {$plan_total($group) > 0 ? double($plan_inside($group)) / $plan_total($group) : 0.0}]
  lappend plan_shares [format "%s %d of %d (%.1f%%)" $group $plan_inside($group) $plan_total($group) [expr {100 * $share}]]
  if {$share < $least} {
    lappend plan_faults [format "%s %.1f%% in its area, at least %.0f%%" $group [expr {100 * $share}] [expr {100 * $least}]]
  }
}
verdict [expr {[llength $plan_faults] == 0}] "placement plan" "registers in their planned areas: [join $plan_shares {, }]; [llength $plan_faults] faults [lrange $plan_faults 0 2]"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
