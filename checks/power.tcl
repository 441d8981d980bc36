# standard cells of every threshold at the corner
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
puts "corner $::env(CORNER)"
foreach threshold {L R SL} {
  foreach library [lsort [glob $library_dir/asap7sc7p5t_*_${threshold}VT_$::env(LIBRARY_CORNER)_nldm_*.lib*]] {
    read_liberty $library
    puts "library $library"
  }
}

# the memories have typical views only, so their figures at any other corner are estimates
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
  puts "memory library $library_dir/$macro.lib"
}

read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "parasitics $::env(SPEF)"

read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
puts "activity $::env(ACTIVITY)"

# pins whose own activity comes from the file, clock pins included
set pins 0
set annotated 0
foreach instance [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $instance] eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr annotated
    }
  }
}
puts "pins $pins annotated $annotated"

report_power -digits 5
