# One mode at one corner a session, as sign-off times them: setup and hold, and at each memory its clock
# pin's latency and edge and its worst input hold.
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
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

set label "$::env(MODE) $corner"
puts [format "%s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set hold ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($hold eq "" || $slack < $hold)} {
      set hold $slack
    }
  }
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    puts [format "%s %s: latency %.1f to %.1f ps, slew %.1f ps, worst input hold %.1f ps" $label \
      [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
      [get_property $pin slew_max] $hold]
  }
}
