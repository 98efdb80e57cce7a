source flow/settings.tcl

# The router's own extraction read 9.6% more capacitance than the open extractor that sign-off
# runs (run r27), so the grade's routed stages are extracted here with sign-off's settings: the
# kit's rules file and the cut resistances of its setRC.tcl in ohms.
set cut_resistances {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

read_lef $tech_lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $macro_lef
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
foreach {layer ohms} $cut_resistances {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extraction: [file tail $::env(EXTRACT_SPEF)] written"
