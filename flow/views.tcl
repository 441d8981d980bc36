# One corner a session: with both corners loaded, the fast timing view took the slow clock-to-output.
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {L R SL} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_${date}.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(DB)

# extraction
set views $::env(VIEWS)
set design $::env(DESIGN)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
puts "the extraction rules hold one process corner, so the $corner parasitics are those of the other corner"

# timing model of the built tree, from constraints without input drivers, which the model would add to every arc
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency -digits 1
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
