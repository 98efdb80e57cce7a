set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set pin_box [[$master findMTerm {raddr_in[0]}] getBBox]
set pin_offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

# pins of the macro sit on its west edge, so they must land on the vertical tracks above it
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_ver_layer]]
set track_origin [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
set track_pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]

proc snap_to_track {x orient direction} {
  global macro_width pin_offset track_origin track_pitch
  if {$orient eq "MY"} {
    set pin [expr {$macro_width - $pin_offset}]
  } else {
    set pin $pin_offset
  }
  set steps [expr {($x + $pin - $track_origin) / $track_pitch}]
  if {$direction > 0} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$track_origin + $steps * $track_pitch - $pin}]
}

# The pins sit on M4 tracks only when the macro's origin is a whole number of track pitches from
# the core edge as well as on a row, which holds every eight rows (2.16 um).
set row_step [expr {8 * $row_height}]

proc snap_to_rows {y direction} {
  global core_y0 row_step
  set steps [expr {($y - $core_y0) / $row_step}]
  if {$direction > 0} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$core_y0 + $steps * $row_step}]
}

# slice of each sram from its clock, copy from its name
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  set group [clock_group [$inst findITerm wclk]]
  if {![regexp {^slice([0-3])$} $group -> slice]} {
    utl::error FLW 10 "sram $name is clocked from '$group', not from a slice gate"
  }
  set copy ""
  foreach {kind patterns} $sram_copies {
    if {[matches_any $name $patterns]} {
      set copy $kind
    }
  }
  if {$copy eq ""} {
    utl::error FLW 11 "sram $name matches no copy pattern"
  }

  # Slices 0 and 1 take the west half and slices 2 and 3 the east half, with the even slice
  # in the south quadrant. Each sram stands on the side edge of its half and faces inwards,
  # except the alu copy of an even slice, which takes the south corner. The load copies of a
  # pair stand either side of the pair's load channel at mid-height, and the east channel
  # also holds the load-pipe returns.
  set east_half [expr {$slice >= 2}]
  set north [expr {$slice % 2 == 1}]
  if {$east_half} {
    set orient R0
    set x [snap_to_track [expr {$core_x1 - $macro_width}] $orient -1]
    set half_channel [expr {$spine_pin_height / 2.0 + $macro_halo}]
  } else {
    set orient MY
    set x [snap_to_track $core_x0 $orient 1]
    set half_channel $macro_halo
  }
  if {$copy eq "alu" && !$north} {
    set y $core_y0
  } elseif {$copy eq "load" && !$north} {
    set y [snap_to_rows [expr {$middle_y - $half_channel - $macro_height}] -1]
  } elseif {$copy eq "load"} {
    set y [snap_to_rows [expr {$middle_y + $half_channel}] 1]
  } else {
    set load_y [snap_to_rows [expr {$middle_y + $half_channel}] 1]
    set y [snap_to_rows [expr {$load_y + $macro_height + 2.0 * $macro_halo}] 1]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  utl::info FLW 12 "sram $name: slice $slice $copy copy at [format %.3f $x] [format %.3f $y] $orient"
  incr placed
}
if {$placed != 8} {
  utl::error FLW 13 "found $placed srams, expected 8"
}
