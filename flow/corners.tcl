# slow and fast corners
define_corners ss ff
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach {corner tag} {ss SS ff FF} {
  foreach vt $vt_names {
    foreach group $cell_groups {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get $library_dates $group].lib*]
    }
  }
  read_liberty -corner $corner $macro_lib
}
