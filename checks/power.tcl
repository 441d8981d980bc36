# typical corner, every threshold, memories last
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach threshold {L R SL} {
  foreach library [glob $library_dir/asap7sc7p5t_*_${threshold}VT_TT_nldm_*.lib*] {
    read_liberty $library
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}

read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation
report_power
