# standard cells of every threshold at the corner
# The kit holds two views of the fast RVT simple cells. The older one is read, as the sign-off does.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach threshold {L R SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${family}_${threshold}VT_$::env(CORNER)_nldm_*.lib*]] 0]
  }
}

# the memories have typical views only, so their figures at any other corner are estimates
set memory_masters {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach master $memory_masters {
  read_liberty $library_dir/$master.lib
}

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# The constraints count port budgets from the built tree, as the sign-off does, and then the parasitics are read.
# With no layout database the memories count among the tree's sinks, so the reference pin of the port budgets is
# another register than the sign-off's, and port paths can move by a picosecond or two. No port reaches a memory.
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)
report_parasitic_annotation -report_unannotated

set out [open $::env(OUT) w]
proc record {args} {
  puts $::out [join $args \t]
}
record corner $::env(CORNER)
record netlist $::env(NETLIST)
record parasitics $::env(SPEF)

# whole design, for comparison with the sign-off
record worst setup [worst_slack -max]
record worst hold [worst_slack -min]

# memory instances and their timed inputs
set clock_pins {}
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {$master ni $memory_masters} {
    continue
  }
  set name [get_full_name $instance]
  record memory $name $master
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      lappend clock_pins $pin
      continue
    }
    record input $master [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]
  }
}

# the enable that each memory clock pin samples
set enable_pins {rclk ren_in wclk wen_in clk ce_in}

foreach pin $clock_pins {
  set name [get_full_name $pin]
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]

  # setup of the paths that the pin launches
  set slacks [lmap end [find_timing_paths -from $pin -path_delay max -group_path_count 1] { get_property $end slack }]
  record launch $master $name {*}$slacks

  record clock $master $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [get_property $pin slew_max_rise]

  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set driver_cell [get_cells -of_objects $driver]
  record driver $name [get_full_name $driver_cell] [get_property $driver_cell ref_name]

  set enable [get_pins [get_full_name $instance]/[dict get $enable_pins [get_property $pin lib_pin_name]]]
  record enable $master $name [get_full_name $enable] [get_property $enable slack_max] [get_property $enable slack_min]

  # The gate either drives the pin or sits ahead of the buffer that does, so two cells are looked at.
  set gate none
  set cell $driver_cell
  for {set step 0} {$step < 2} {incr step} {
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate $cell
      break
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    set source [get_pins -quiet -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
    if {![llength $source]} {
      break
    }
    set cell [get_cells -of_objects [lindex $source 0]]
  }
  if {$gate eq "none"} {
    record gate $master $name none
  } else {
    set gate_enable [get_pins [get_full_name $gate]/ENA]
    record gate $master $name [get_full_name $gate] [get_property $gate ref_name] \
      [get_full_name [get_nets -of_objects $gate_enable]] [get_full_name [get_nets -of_objects $enable]] \
      [get_property $gate_enable slack_max] [get_property $gate_enable slack_min]
  }
}
record end
close $out
