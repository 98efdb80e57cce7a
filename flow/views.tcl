source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source scripts/clock_groups.tcl
source scripts/stage_checks.tcl

read_db $::env(LAYOUT).odb
set views $::env(VIEWS_DIR)
set view $::env(VIEW)

# constraints of one mode, with port budgets resolved against the built tree and the extracted wires
if {$view ne "abstract"} {
  foreach scene {ss ff} {
    read_spef -corner $scene $::env(LAYOUT).spef
  }
  set ::clock_tree_built 1
  read_constraints constraints/$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/shikra_iq_$view.sdc

  # The writer names the slow corner's library in each driving cell, and the file then fails
  # to read at the fast corner, so the cell is left to the library of the corner that reads it.
  set file [open $views/shikra_iq_$view.sdc]
  set text [read $file]
  close $file
  regsub -all {(set_driving_cell) -library \S+} $text {\1} text
  set file [open $views/shikra_iq_$view.sdc w]
  puts -nonewline $file $text
  close $file
  exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc microns {value origin} {
  return [format %.3f [expr {($value - $origin) / double($::dbu)}]]
}

proc rect_line {x0 y0 x1 y1} {
  global die_x0 die_y0
  return "        RECT [microns $x0 $die_x0] [microns $y0 $die_y0] [microns $x1 $die_x0] [microns $y1 $die_y0] ;"
}

proc note_depth {layer edge depth} {
  global pin_depth
  if {![info exists pin_depth($layer,$edge)] || $depth > $pin_depth($layer,$edge)} {
    set pin_depth($layer,$edge) $depth
  }
}

set lef [open $views/shikra_iq.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef "  SIZE [microns $die_x1 $die_x0] BY [microns $die_y1 $die_y0] ;"

# signal pins as placed, and how deep each edge's pins reach into the block on their layer
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
foreach name [lsort -dictionary $names] {
  set bterm [$block findBTerm $name]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE SIGNAL ;"
  puts $lef "    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      puts $lef "      LAYER $layer ;"
      puts $lef [rect_line [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box xMin] == $die_x0} {
        note_depth $layer west [expr {[$box xMax] - $die_x0}]
      }
      if {[$box xMax] == $die_x1} {
        note_depth $layer east [expr {$die_x1 - [$box xMin]}]
      }
      if {[$box yMin] == $die_y0} {
        note_depth $layer south [expr {[$box yMax] - $die_y0}]
      }
      if {[$box yMax] == $die_y1} {
        note_depth $layer north [expr {$die_y1 - [$box yMin]}]
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# Supply pins are the straps on the top layer, where the bumps land. The lower straps and the
# rails stay inside the block, under the obstructions.
set top_layer [lindex $supply_layers end]
foreach {net use} {VDD POWER VSS GROUND} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $top_layer} {
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $straps($net)] == 0} {
    utl::error FLW 60 "no $net strap on $top_layer for the abstract's supply pin"
  }
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $top_layer ;"
  foreach strap [lsort -integer -index 0 [lsort -unique $straps($net)]] {
    puts $lef [rect_line {*}$strap]
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

# Every signal and lower supply layer is blocked over the whole block, held back on a pin layer
# only as far as its pins reach in from their edge. On the top layer the gaps between the straps
# are blocked.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  set x0 $die_x0
  set y0 $die_y0
  set x1 $die_x1
  set y1 $die_y1
  foreach {edge corner} {west x0 east x1 south y0 north y1} {
    if {[info exists pin_depth($layer,$edge)]} {
      set sign [expr {$edge in {west south} ? 1 : -1}]
      set $corner [expr {[set $corner] + $sign * $pin_depth($layer,$edge)}]
    }
  }
  puts $lef "    LAYER $layer ;"
  puts $lef [rect_line $x0 $y0 $x1 $y1]
}
set gaps [odb::newSetFromRect $die_x0 $die_y0 $die_x1 $die_y1]
foreach net {VDD VSS} {
  foreach strap $straps($net) {
    set gaps [odb::subtractSet $gaps [odb::newSetFromRect {*}$strap]]
  }
}
puts $lef "    LAYER $top_layer ;"
foreach gap [odb::getRectangles $gaps] {
  puts $lef [rect_line [$gap xMin] [$gap yMin] [$gap xMax] [$gap yMax]]
}
puts $lef "  END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
utl::info FLW 61 "abstract: [llength $names] signal pins, [llength $straps(VDD)] VDD and [llength $straps(VSS)] VSS straps on $top_layer"
