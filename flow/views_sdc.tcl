# Each port budget of the written constraints names the register nearest the mean clock arrival of the final
# layout, so the file stands without the sign-off's helper.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {L R SL} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_${date}.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(VIEWS)/$::env(MODE).sdc
