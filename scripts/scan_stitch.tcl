set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 50 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      utl::error FLW 55 "a net named $name already exists apart from its port"
    }
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]__qn]
    $iterm connect $net
  }
  return $net
}

# scan flops with their shift group and place
set band [expr {10.0 * $dbu}]
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set group [clock_group [$inst findITerm CLK]]
  set index [shift_group_index $group]
  if {$index < 0} {
    utl::error FLW 51 "scan flop [$inst getName] is clocked from no shift group"
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set along [expr {$row % 2 == 0 ? $x : -$x}]
  lappend flops [list $inst $index $row $along]
}

# a chain may only pass from a group clocked later in the rotation to one clocked earlier,
# so the flops are taken in falling group order and then as a serpentine over the die
set flops [lsort -real -index 3 $flops]
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -decreasing -index 1 $flops]

set total [llength $flops]
if {$total < $scan_chains} {
  utl::error FLW 52 "only $total scan flops"
}
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chains}]
  lappend chains [lrange $flops $start [expr {$end - 1}]]
  set start $end
}

# no chain ends on the first stage of a synchronizer
set checked {}
foreach members $chains {
  set last [expr {[llength $members] - 1}]
  if {[matches_any [[lindex $members $last 0] getName] $sync_first_stages]} {
    set swapped 0
    for {set position [expr {$last - 1}]} {$position >= 0} {incr position -1} {
      set candidate [lindex $members $position]
      if {[lindex $candidate 1] == [lindex $members $last 1] && ![matches_any [[lindex $candidate 0] getName] $sync_first_stages]} {
        set members [lreplace $members $position $position [lindex $members $last]]
        set members [lreplace $members $last $last $candidate]
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      utl::error FLW 53 "chain ends on a synchronizer and cannot be reordered"
    }
  }
  lappend checked $members
}
set chains $checked

# The scan outputs must read 0 outside shift, so each chain end passes an AND2 whose
# other input is test_mode and scan_en, from one shared gate beside the west edge.
set scan_enable [port_net scan_en]
set gate_master [[ord::get_db] findMaster $scan_out_gate]
set core_x0 [[$block getCoreArea] xMin]
proc place_by_port {inst port} {
  global core_x0
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  $inst setLocation $core_x0 [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
set enable_gate [odb::dbInst_create $block $gate_master ${scan_out_enable}_gate]
[$enable_gate findITerm A] connect [port_net test_mode]
[$enable_gate findITerm B] connect $scan_enable
set enable_net [odb::dbNet_create $block $scan_out_enable]
[$enable_gate findITerm Y] connect $enable_net
place_by_port $enable_gate scan_en

# stitch scan_in, each QN to the next SI, the last QN to its output gate
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [port_net scan_in\[$chain\]]
  set members [lindex $chains $chain]
  foreach flop $members {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set se [$inst findITerm SE]
    if {[$se getNet] eq "NULL"} {
      $se connect $scan_enable
    }
    set previous [output_net $inst]
    puts $report "$chain [lindex [lindex $::shift_groups [expr {2 * [lindex $flop 1]}]] 0] [$inst getName]"
  }

  set out [$block findBTerm scan_out\[$chain\]]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [net_driver $old]
      odb::dbNet_destroy $old

      # synthesis buffers the constant output, so its buffer goes too, and the tie once it drives nothing else
      while {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
          odb::dbInst_destroy $inst
          break
        }
        if {![string match BUF* $master]} {
          break
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input eq "NULL" || [llength [$input getBTerms]] != 0 || [llength [$input getITerms]] != 1} {
          break
        }
        set driver [net_driver $input]
        odb::dbNet_destroy $input
      }
    }
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect [port_net scan_out\[$chain\]]
  place_by_port $gate scan_out\[$chain\]
}
close $report

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
utl::info FLW 54 "stitched $total scan flops into $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $spare_flops spare flops left out"
