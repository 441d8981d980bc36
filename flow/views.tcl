# hand-off views of one corner, in a session of their own, so that the fast view gets no slow arcs
set corner $::env(CORNER_NAME)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set suffix [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${suffix}_nldm_*.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(RESULTS)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEWS)/func_views.sdc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set views $::env(VIEWS)
set design $::env(DESIGN)
write_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef
  write_sdc $views/$design.sdc
  write_verilog $views/$design.v
}
