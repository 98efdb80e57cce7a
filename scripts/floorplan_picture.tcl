source flow/settings.tcl
source scripts/clock_groups.tcl
read_lef $tech_lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers by the root gate of their clock
set front {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set group [clock_group $clock]
  if {$group ne ""} {
    set owner([$inst getName]) $group
    lappend front $inst
  }
}
set registers [llength $front]

# Logic takes the group of the nearest register that it feeds, and logic that feeds no
# register the group of its driver, so that port buffers follow their registers.
proc spread {front direction} {
  global owner
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      set group $owner([$inst getName])
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
          continue
        }
        if {$direction eq "back"} {
          if {![$iterm isInputSignal]} {
            continue
          }
          set driver [net_driver $net]
          set others [expr {$driver eq "" ? {} : [list $driver]}]
        } else {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set others [$net getITerms]
        }
        foreach other $others {
          set cell [$other getInst]
          set name [$cell getName]
          if {[info exists owner($name)] || [[$cell getMaster] isBlock]} {
            continue
          }
          set owner($name) $group
          lappend next $cell
        }
      }
    }
    set front $next
  }
}
spread $front back
set front {}
foreach inst [$block getInsts] {
  if {[info exists owner([$inst getName])]} {
    lappend front $inst
  }
}
spread $front forward

# highlight group of each clock group, drawn in the colours of the key below
set highlights {slice0 0 slice1 1 slice2 2 slice3 3 shared 4 always_on 7}
foreach {group highlight} $highlights {
  set count($group) 0
}
foreach name [array names owner] {
  gui::highlight_inst $name [dict get $highlights $owner($name)]
  incr count($owner($name))
}
set summary {}
foreach {group highlight} $highlights {
  lappend summary "$group $count($group)"
}
puts "floorplan picture: $registers registers by clock root, [array size owner] cells coloured ([join $summary {, }])"

# pin edges and the colour key, outside the die
set die [$block getDieArea]
set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set x1 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
set middle_x [expr {($x0 + $x1) / 2.0}]
set middle_y [expr {($y0 + $y1) / 2.0}]
set margin 26.0
set text_size 14
add_label -position [list $middle_x [expr {$y1 + 6}]] -anchor "bottom center" -color white -size $text_size "north: dispatch, M5"
add_label -position [list $middle_x [expr {$y0 - 6}]] -anchor "top center" -color white -size $text_size "south: issue ports, M5"
add_label -position [list [expr {$x1 + 5}] $middle_y] -anchor "left center" -color white -size $text_size "load pipe, M4"
add_label -position [list [expr {$x0 - 5}] [expr {($middle_y + $y1) / 2.0}]] -anchor "right center" -color white -size $text_size "AHB, M4"
add_label -position [list [expr {$x0 - 5}] [expr {($middle_y + $y0) / 2.0}]] -anchor "right center" -color white -size $text_size "test, M4"

set key_colours {slice0 #40f040 slice1 #f0f040 slice2 #40f0f0 slice3 #f040f0 shared #f03030 always_on #5070ff sram #c0d8a0}
set key_names {slice0 "slice 0" slice1 "slice 1" slice2 "slice 2" slice3 "slice 3" shared "shared" always_on "always-on" sram "SRAM"}
set step [expr {($x1 - $x0) / 7.0}]
set index 0
foreach {group colour} $key_colours {
  add_label -position [list [expr {$x0 + ($index + 0.5) * $step}] [expr {$y0 - 16}]] -anchor "top center" -color $colour \
    -size $text_size [dict get $key_names $group]
  incr index
}

save_image -width $::env(PICTURE_WIDTH) \
  -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
