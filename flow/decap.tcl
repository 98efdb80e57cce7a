set decap_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set decap_hot_patterns [concat {u_clocks.* u_core_clock_control.*} $wakeup_loop_registers]
set decap_hot_radius 6.0
set decap_hot_margin 1
set decap_cold_margin 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set row_count [expr {([$core yMax] - $core_y0) / $row_step}]

# hot spots: clock roots, the root buffers below them and the grant registers
set hot {}
foreach inst [$block getInsts] {
  if {[matches_any [$inst getName] $decap_hot_patterns]} {
    lappend hot $inst
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend hot [$iterm getInst]
        }
      }
    }
  }
}
set bin [expr {round(1.35 * $dbu)}]
set reach [expr {int(ceil($decap_hot_radius * $dbu / $bin))}]
set hot_bins [dict create]
foreach inst $hot {
  set box [$inst getBBox]
  set bin_x [expr {([$box xCenter] - $core_x0) / $bin}]
  set bin_y [expr {([$box yCenter] - $core_y0) / $bin}]
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      if {$dx * $dx + $dy * $dy <= $reach * $reach} {
        dict set hot_bins [expr {$bin_x + $dx}],[expr {$bin_y + $dy}] 1
      }
    }
  }
}

# occupied spans of each row
set spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - $core_y0) / $row_step)}]
  set last [expr {min($row_count - 1, ([$box yMax] - $core_y0 - 1) / $row_step)}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend spans $row [list [$box xMin] [$box xMax]]
  }
}

# Gaps near a hot spot are filled to one site from their neighbours, others keep a wider margin
# at each end, so that repair after global routing can still grow and insert cells beside them.
set masters [lmap name $decap_masters {$db findMaster $name}]
set count 0
set area 0.0
foreach row_object [$block getRows] {
  set row_box [$row_object getBBox]
  set y [$row_box yMin]
  set row_x0 [$row_box xMin]
  set row_x1 [$row_box xMax]
  set row [expr {($y - $core_y0) / $row_step}]
  set taken {}
  foreach span [expr {[dict exists $spans $row] ? [dict get $spans $row] : {}}] {
    if {[lindex $span 1] > $row_x0 && [lindex $span 0] < $row_x1} {
      lappend taken $span
    }
  }
  set taken [lsort -integer -index 0 $taken]
  lappend taken [list $row_x1 $row_x1]
  set left $row_x0
  foreach span $taken {
    lassign $span start end
    if {$start > $left} {
      set centre [expr {($left + $start) / 2}]
      set key [expr {($centre - $core_x0) / $bin}],[expr {($y + $row_step / 2 - $core_y0) / $bin}]
      set margin [expr {[dict exists $hot_bins $key] ? $decap_hot_margin : $decap_cold_margin}]
      set x [expr {$row_x0 + (($left - $row_x0 + $site_step - 1) / $site_step + $margin) * $site_step}]
      set limit [expr {$start - $margin * $site_step}]
      foreach master $masters {
        while {$x + [$master getWidth] <= $limit} {
          set inst [odb::dbInst_create $block $master decap_$count]
          $inst setOrient [$row_object getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr x [$master getWidth]
          incr count
          set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
      }
    }
    set left [expr {max($left, $end)}]
  }
}
global_connect
utl::info FLW 130 [format "decap cells: %d, %.1f um2, %d hot spots" $count $area [llength $hot]]
