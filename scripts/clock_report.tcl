source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source scripts/clock_groups.tcl
source scripts/stage_checks.tcl

foreach name {CLOCK_REPORT_DB CLOCK_REPORT_SPEF CLOCK_REPORT_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    utl::error FLW 110 "$name must name an existing file"
  }
}

set out stdout
if {[info exists ::env(CLOCK_REPORT_OUT)]} {
  set out [open $::env(CLOCK_REPORT_OUT) w]
}

read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_constraints $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
foreach scene {ss ff} {
  read_spef -corner $scene $::env(CLOCK_REPORT_SPEF)
}

# Latencies are nominal, so the derates are removed once the SDC has placed its port budgets.
# A sink's latency is taken midway between its early and late arrival, as the port budgets take it.
unset_timing_derate

set scenes {ss ff}
set port_groups {
  return_capture {lret_*}
  dispatch_valid {disp_valid*}
  ahb_inputs {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
}

proc rising_latency {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# root gate, number of cells between it and the sink, and the cells themselves
proc clock_path {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return [list "" 0 {}]
  }
  set net [$iterm getNet]
  set cells {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set group [root_gate_group [$inst getName]]
    if {$group ne ""} {
      return [list $group [llength $cells] $cells]
    }
    lappend cells [$inst getName]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return [list "other" [llength $cells] $cells]
}

proc stats {values} {
  if {[llength $values] == 0} {
    return [list 0 - - -]
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc format_stats {values} {
  lassign [stats $values] count low mean high
  if {$count == 0} {
    return [format "%6d %8s %8s %8s" 0 - - -]
  }
  return [format "%6d %8.1f %8.1f %8.1f" $count $low $mean $high]
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks {}
  set srams {}
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set cell [get_property [get_property $inst liberty_cell] name]
    if {[string match ICG* $cell] || $cell eq $macro_master} {
      continue
    }
    lappend sinks $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    foreach pin_name $sram_clock_pins {
      set pin [get_pins -quiet [string map {\\ {}} "[$inst getName]/$pin_name"]]
      if {$pin ne "" && [rising_latency $pin $clock_name ss] ne "" && [rising_latency $pin $clock_name ff] ne ""} {
        lappend srams $pin
      }
    }
  }
  if {[llength $sinks] == 0} {
    puts $out "clock $clock_name: no rising-edge register sinks in this mode"
    continue
  }

  # latency of every sink at both corners
  array unset latency
  foreach pin $srams {
    foreach scene $scenes {
      set latency($scene,[get_full_name $pin]) [rising_latency $pin $clock_name $scene]
    }
  }
  # case analysis of the mode can stop the clock short of a register
  set reached {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set values [lmap scene $scenes {rising_latency $pin $clock_name $scene}]
    if {[lsearch -exact $values ""] >= 0} {
      continue
    }
    foreach scene $scenes value $values {
      set latency($scene,$name) $value
    }
    lappend reached $pin
  }
  set stopped [expr {[llength $sinks] - [llength $reached]}]
  set sinks $reached
  if {[llength $sinks] == 0} {
    utl::warn FLW 111 "$clock_name reaches no register in this mode"
    continue
  }

  puts $out ""
  puts $out "clock $clock_name: [llength $sinks] register sinks ($stopped stopped by the mode), [llength $srams] sram clock pins, nominal (derates unset)"
  puts $out [format "%-6s %8s %8s %8s %8s %8s" corner min mean max skew sram_mean]
  foreach scene $scenes {
    set values [lmap pin $sinks {set latency($scene,[get_full_name $pin])}]
    lassign [stats $values] count low mean high
    set clock_mean($scene) $mean
    set sram_values [lmap pin $srams {set latency($scene,[get_full_name $pin])}]
    lassign [stats $sram_values] sram_count sram_low sram_mean sram_high
    if {$sram_count > 0} {
      set sram_mean [format %.1f $sram_mean]
    }
    puts $out [format "%-6s %8.1f %8.1f %8.1f %8.1f %8s" $scene $low $mean $high [expr {$high - $low}] $sram_mean]
  }

  # extreme sinks at the slow corner
  set ranked [lsort -real -index 1 [lmap pin $sinks {list [get_full_name $pin] $latency(ss,[get_full_name $pin])}]]
  foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
    lassign $entry name value
    lassign [clock_path $name] group depth
    puts $out [format "  %8.1f %-10s depth %2d %s" $value $group $depth $name]
  }

  # sinks by root gate and by depth below it
  array unset by_group
  array unset by_depth
  array unset group_cells
  foreach pin $sinks {
    set name [get_full_name $pin]
    lassign [clock_path $name] group depth cells
    lappend by_group($group) $name
    lappend by_depth($group,$depth) $name
    foreach cell $cells {
      set group_cells($group,$cell) 1
    }
  }
  puts $out ""
  puts $out [format "%-12s %8s %6s %8s %8s %8s %6s %8s %8s %8s" group "tree" ss_n min mean max ff_n min mean max]
  foreach group [lsort [array names by_group]] {
    set tree [llength [array names group_cells "$group,*"]]
    set line [format "%-12s %8d" $group $tree]
    foreach scene $scenes {
      append line " " [format_stats [lmap name $by_group($group) {set latency($scene,$name)}]]
    }
    puts $out $line
  }
  puts $out ""
  puts $out [format "%-12s %6s %6s %8s %8s %8s" group depth sinks "ss_min" "ss_mean" "ss_max"]
  foreach key [lsort -dictionary [array names by_depth]] {
    lassign [split $key ,] group depth
    lassign [stats [lmap name $by_depth($key) {set latency(ss,$name)}]] count low average high
    puts $out [format "%-12s %6d %6d %8.1f %8.1f %8.1f" $group $depth $count $low $average $high]
  }

  # port registers against the mean of all register sinks
  array unset is_sink
  foreach pin $sinks {
    set is_sink([get_full_name $pin]) 1
  }
  puts $out ""
  puts $out [format "%-16s %6s %10s %10s %10s %10s" ports regs ss_min ss_max ff_min ff_max]
  foreach {kind patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
      continue
    }
    set captured {}
    foreach inst [get_fanout -from $ports -endpoints_only -only_cells] {
      set clock_pin_name "[get_full_name $inst]/CLK"
      if {[info exists is_sink($clock_pin_name)]} {
        lappend captured $clock_pin_name
      }
    }
    set captured [lsort -unique $captured]
    if {[llength $captured] == 0} {
      continue
    }
    set line [format "%-16s %6d" $kind [llength $captured]]
    foreach scene $scenes {
      set offsets [lmap name $captured {expr {$latency($scene,$name) - $clock_mean($scene)}}]
      append line [format " %+10.1f %+10.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    puts $out $line
  }
}
if {$out ne "stdout"} {
  close $out
}
