source flow/settings.tcl
read_lef $tech_lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $macro_lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# nets that the ECO routed again, over the cells with other signal wires hidden: its own in yellow, release 1.1 nets in cyan, tie nets in green
set in [open $::env(ECO_NETS)]
set counts {new 0 base 0 tie 0}
while {[gets $in line] >= 0} {
  set name [lindex $line 0]
  if {[string match eco_* $name]} {
    gui::highlight_net $name 1
    dict incr counts new
  } elseif {[string match ${spare_prefix}*_low $name]} {
    gui::highlight_net $name 0
    dict incr counts tie
  } else {
    gui::highlight_net $name 2
    dict incr counts base
  }
}
close $in

# the spares that the ECO uses, in red
set spares 0
set in [open $::env(ECO_SCRIPT)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*eco_spare\s+(\S+)} $line -> spare]} {
    gui::highlight_inst $spare 4
    incr spares
  }
}
close $in
puts "eco picture: $counts, $spares spares"

# one picture for each area, given as x0 y0 x1 y1 in microns
foreach {name area} $::env(PICTURE_AREAS) {
  lassign $area x0 y0 x1 y1
  add_label -position [list [expr {($x0 + $x1) / 2.0}] [expr {$y1 - 0.4}]] -anchor "top center" -color white -size 14 $name
  save_image -width 700 -area $area \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_DIR)/eco_$name.png
}
