lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top $::env(DESIGN_NAME)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# slow corner, three thresholds; the macros come last because the first file sets the units
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH at the floorplan.
# Flops stay LVT, and the platform's barred cells stay barred so that repair uses what synthesis does.
set_dont_use -quiet {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  *x1p*_ASAP7* *xp*_ASAP7*
}

# registers keep their names and polarity for the equivalence check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# clock gates that the RTL instantiates stay, even where an enable is constant
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
