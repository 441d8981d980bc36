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

# port budgets count from the built tree, as in the sign-off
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
record mode $::env(MODE)
record netlist $::env(NETLIST)
record parasitics $::env(SPEF)
record constraints $::env(SDC)

record worst setup [worst_slack -max]
record worst hold [worst_slack -min]

# registers and memories
set memories {}
set registers {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] in $memory_masters} {
    lappend memories $cell
  } else {
    lappend registers $cell
  }
}

proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return none
  }
  get_name $clock
}

proc record_path {class side end} {
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  record path $class $side [get_property $end slack] [get_full_name $start] [get_full_name $stop] \
    [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]
}

# The worst of the paths found that passes the test, or none. find_timing_paths ignores -path_group, so the
# groups are told apart by their clocks and the kind of check.
proc worst_of {class side test count args} {
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count \
                 -endpoint_path_count 1 {*}$args] {
    if {[apply [list end $test] $end]} {
      record_path $class $side $end
      return
    }
  }
  record path $class $side none
}

set core_only {
  expr {![$end is_path_delay] && ![$end is_gated_clock]
    && [clock_name [get_property $end startpoint_clock]] eq "clk"
    && [clock_name [get_property $end endpoint_clock]] eq "clk"}
}
set core_end {
  expr {![$end is_path_delay]
    && [clock_name [get_property $end startpoint_clock]] eq "clk"
    && [clock_name [get_property $end endpoint_clock]] eq "clk"}
}
set any_check {expr {![$end is_path_delay]}}
set data_input {expr {[get_property [get_property $end endpoint] lib_pin_name] ni {SI SE}}}

set clock_ports [get_ports {clk ring_clk}]
set input_ports [lmap port [all_inputs] { if {$port in $clock_ports} continue; set port }]

# margins by class
worst_of register max $core_only 20 -from $registers -to $registers
worst_of memory_input max $any_check 5 -to $memories
worst_of memory_output max $any_check 5 -from $memories
worst_of input max $any_check 5 -from $input_ports
worst_of output max $any_check 5 -to [all_outputs]
worst_of setup max $any_check 5
worst_of hold min {expr 1} 5
worst_of hold_data_input min $data_input 5000

# Crossings are bounded by set_max_delay without the clock latencies, so the bound is the required time plus the
# library setup time.
foreach {from to} {ring_clk clk clk ring_clk} {
  set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 \
              -from [get_clocks $from] -to [get_clocks $to]]
  foreach end $ends {
    if {[$end is_path_delay]} {
      record_path crossing_$from max $end
      record bound $from $to [sta::time_sta_ui [expr {[$end data_required_time] + [$end margin]}]]
      break
    }
  }
}

# worst setup of every endpoint of the core clock
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[apply [list end $core_end] $end]} {
    record endpoint [get_property $end slack] [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]]
  }
}

# port paths both ways
foreach port $input_ports {
  foreach side {max min} {
    worst_of input_port_[get_full_name $port] $side $any_check 5 -from $port
  }
}
foreach port [all_outputs] {
  foreach side {max min} {
    worst_of output_port_[get_full_name $port] $side $any_check 5 -to $port
  }
}

# clock insertion delay, rising edge, early and late
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $memory_masters || [string match ICG* $master]} {
    continue
  }
  record latency register [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}
foreach memory $memories {
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      record latency memory [get_full_name $pin] [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]
    }
  }
}
record end
close $out
