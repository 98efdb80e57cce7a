set spare_columns 10
set spare_rows 9

# group mix
# The kit has no multiplexer, so AOI22 with an inverter stands in for a two-way select.
set spare_group {
  inv0 INVx2_ASAP7_75t_R
  inv1 INVx2_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R
  nor1 NOR2x1_ASAP7_75t_R
  aoi AOI22x1_ASAP7_75t_R
  oai OAI21x1_ASAP7_75t_R
  buf BUFx4_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set core [$block getCoreArea]

set group_width 0
foreach {role master_name} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 120 "no spare master $master_name"
  }
  incr group_width [$master getWidth]
}

# rows and what already stands in them
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round($macro_halo * $dbu)}]
    set x0 [expr {$x0 - $halo}]
    set x1 [expr {$x1 + $halo}]
    set y0 [expr {$y0 - $halo}]
    set y1 [expr {$y1 + $halo}]
  }
  foreach entry $rows {
    lassign $entry row_y row
    if {$row_y >= $y1 || $row_y + [[$row getSite] getHeight] <= $y0} {
      continue
    }
    dict lappend taken $row_y [list $x0 $x1]
  }
}

# first free run of the group's width at or next to x in one row, or "" if none is near
proc free_run {row_y x width low high taken reach} {
  set blocked [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
  foreach offset $reach {
    set left [expr {$x + $offset}]
    if {$left < $low || $left + $width > $high} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $left
    }
  }
  return ""
}

# search outward in steps of one site, up to a fifth of the pitch
set pitch_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / $spare_rows}]
set reach {0}
for {set step 1} {$step * $site_step < $pitch_x / 5} {incr step} {
  lappend reach [expr {$step * $site_step}] [expr {-$step * $site_step}]
}

# The spare flops are clocked from the shared gate instead of a tie cell, because a register
# with a tied clock is an unclocked register to timing. That gate is closed when the queue is
# idle, so the spares cost no idle clock power.
set spare_clock ""
foreach inst [$block getInsts] {
  if {[string match {u_clocks.u_shared_gate.*} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set spare_clock [[$inst findITerm GCLK] getNet]
  }
}
if {$spare_clock eq "" || $spare_clock eq "NULL"} {
  utl::error FLW 123 "no shared clock gate output for the spare flops"
}

# One group on each grid point, each cell fixed. Cells and tie nets are marked untouchable,
# since repair would otherwise give every tied input a tie cell of its own.
set placed 0
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set line 0} {$line < $spare_rows} {incr line} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x) - $group_width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
    set y [expr {[$core yMin] + round(($line + 0.5) * $pitch_y)}]
    set nearest [lsort -integer -index 1 [lmap entry $rows {list $entry [expr {abs([lindex $entry 0] - $y)}]}]]
    set spot ""
    foreach candidate [lrange $nearest 0 20] {
      lassign [lindex $candidate 0] row_y row
      set left [free_run $row_y $x $group_width [$core xMin] [$core xMax] $taken $reach]
      if {$left ne ""} {
        set spot [list $left $row_y $row]
        break
      }
    }
    if {$spot eq ""} {
      utl::error FLW 121 "no room for spare group $column,$line near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    lassign $spot left row_y row
    dict lappend taken $row_y [list $left [expr {$left + $group_width}]]

    set group_name ${spare_prefix}${column}_${line}
    set tie_net [odb::dbNet_create $block ${group_name}_low]
    set insts {}
    foreach {role master_name} $spare_group {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${group_name}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      incr left [$master getWidth]
      lappend insts $inst
      incr placed
    }

    # every other input on the group's tie-low cell, outputs open
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT" && [$mterm getName] eq "CLK"} {
          $iterm connect $spare_clock
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        } elseif {[[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_R"} {
          $iterm connect $tie_net
        }
      }
    }
    $tie_net setDoNotTouch 1
    foreach inst $insts {
      $inst setDoNotTouch 1
    }
  }
}
global_connect

set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
utl::info FLW 122 [format "spare cells: %d in %d groups of %d, %.1f um2, pitch %.2f x %.2f um" \
  $placed [expr {$spare_columns * $spare_rows}] [expr {[llength $spare_group] / 2}] $spare_area \
  [expr {$pitch_x / double($dbu)}] [expr {$pitch_y / double($dbu)}]]
