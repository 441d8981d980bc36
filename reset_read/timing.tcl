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

puts [format "reset read timing: whole block setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# the enable of acknowledge_value's clock gate, which loses the reset term
set pin [get_pins "registers.acknowledge_gate.gate/ENA"]
puts [format "reset read timing: acknowledge_gate enable setup %.1f ps, hold %.1f ps" [get_property $pin slack_max] \
  [get_property $pin slack_min]]

# bit 0 loses the select, bit 1 takes it
foreach bit {0 1} {
  set pin [get_pins "registers.acknowledge_value\\\[$bit\\\]\$_SDFF_PP0_/D"]
  puts [format "reset read timing: bit %d setup %.1f ps, hold %.1f ps" $bit [get_property $pin slack_max] \
    [get_property $pin slack_min]]
}
