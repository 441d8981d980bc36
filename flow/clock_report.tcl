# insertion delay and skew of each clock, in one mode, at the slow and fast corners of the routed block
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${suffix}_nldm_*.lib*]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

puts "clock report: mode $::env(MODE)"
foreach corner {slow fast} {
  puts "corner $corner"
  report_clock_latency -corner $corner -include_internal_latency -digits 1
  report_clock_skew -corner $corner -digits 1
}
