source flow/settings.tcl
read_lef $tech_lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# cells with the two top routing layers, which the straps and lower metals would hide
save_image -width 1400 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M4 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
