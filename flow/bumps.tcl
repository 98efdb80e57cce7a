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

# Each bump feeds every strap of its net that crosses its whole pad, at points along the strap
# over the pad, because a single point per bump overstates the drop on the thin top metal.
set half [expr {$bump_pad / 2.0}]
foreach net {VDD VSS} {
  set points($net) {}
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $top_layer} {
        continue
      }
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set straps [lsort -unique $straps]
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} {
      continue
    }
    set found 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set across [expr {$x1 - $x0 > $y1 - $y0}]
      if {$across && ($y0 < $y - $half || $y1 > $y + $half || $x0 > $x - $half || $x1 < $x + $half)} {
        continue
      }
      if {!$across && ($x0 < $x - $half || $x1 > $x + $half || $y0 > $y - $half || $y1 < $y + $half)} {
        continue
      }
      for {set step -$half} {$step <= $half + 1e-6} {set step [expr {$step + $bump_feed_step}]} {
        if {$across} {
          lappend points($net) [format {["%s", %.3f, %.3f]} $top_layer [expr {$x + $step}] [expr {($y0 + $y1) / 2.0}]]
        } else {
          lappend points($net) [format {["%s", %.3f, %.3f]} $top_layer [expr {($x0 + $x1) / 2.0}] [expr {$y + $step}]]
        }
      }
      incr found
    }
    if {$found == 0} {
      utl::error FLW 40 "no $net strap under the bump at $x $y"
    }
  }
}

# written in the form of the sign-off power table, which must hold an exact copy
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "# Generated from the floorplan by flow/bumps.tcl (build/flow/results/power_sources.toml)."
puts $sources "# Copy it again whenever the outline changes."
puts $sources "\[power\]"
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[[join $points($net) {, }]\]"
}
close $sources
utl::info FLW 41 [format "%d bumps with %.0f um pads, %d VDD and %d VSS feed points" [llength $bumps] $bump_pad [llength $points(VDD)] [llength $points(VSS)]]
