set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set top_layer [lindex $supply_layers end]

# checkerboard centred on the die, VDD at the centre
set reach_x [expr {int(floor(($middle_x - $core_x0) / $bump_pitch))}]
set reach_y [expr {int(floor(($middle_y - $core_y0) / $bump_pitch))}]
set bumps {}
for {set i -$reach_x} {$i <= $reach_x} {incr i} {
  for {set j -$reach_y} {$j <= $reach_y} {incr j} {
    set x [expr {$middle_x + $i * $bump_pitch}]
    set y [expr {$middle_y + $j * $bump_pitch}]
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    lappend bumps [list $net $x $y]
  }
}

# feed points on the top straps under each pad
set half [expr {$bump_pad / 2.0}]
foreach net {VDD VSS} {
  set points($net) {}
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $top_layer} {
        continue
      }
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} {
      continue
    }
    set found 0
    foreach strap [lsort -real -unique $straps] {
      if {abs($strap - $x) > $half} {
        continue
      }
      foreach dy [list [expr {-$half / 2.0}] 0.0 [expr {$half / 2.0}]] {
        lappend points($net) [format {["%s", %.3f, %.3f]} $top_layer $strap [expr {$y + $dy}]]
      }
      incr found
    }
    if {$found == 0} {
      utl::error FLW 40 "no $net strap under the bump at $x $y"
    }
  }
}

set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[[join $points($net) {, }]\]"
}
close $sources
utl::info FLW 41 "[llength $bumps] bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points"
