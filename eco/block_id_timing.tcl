set process $::env(CORNER)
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
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

puts [format "block id timing: whole block setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# the select's path, where the layout has it
set select [get_pins -quiet spare_49_nand2_0/Y]
set select_net [get_nets -quiet block_id_select_n]
if {[llength $select] && [llength $select_net]} {
  foreach {kind min_max} {setup max hold min} {
    set path [lindex [find_timing_paths -through $select -path_delay $min_max] 0]
    puts [format "block id timing: select path %s %.1f ps, %s to %s" $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
} else {
  puts "block id timing: select path absent"
}

# each flop that takes a bit of the constant
foreach bit {0 10 11 18 19 20 22 23 24 28 29 31} {
  set pin [get_pins "registers.acknowledge_value\\\[$bit\\\]\$_SDFF_PP0_/D"]
  puts [format "block id timing: bit %d setup %.1f ps, hold %.1f ps" $bit [get_property $pin slack_max] \
    [get_property $pin slack_min]]
}
