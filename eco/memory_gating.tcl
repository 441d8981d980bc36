# libraries by corner, as the flow reads them
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# release 1.1 as routed, with the flow's constraints, wire values, routing layers and parasitics
read_db $::env(BASE_DB)
read_sdc $::env(BASE_SDC)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BASE_SPEF)
}
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# late arrival and edge at the slow corner, early arrival at the fast one
proc report_memory_clocks {label pins} {
  foreach pin $pins {
    puts [format "%s %s: latency slow %.1f fast %.1f ps, slew slow %.1f ps" $label [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max]]
  }
}

# length and size of each net's wire, to tell which nets were routed anew
proc wire_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire getLength] [$wire length]]
    }
  }
  return $signatures
}

proc cell_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

proc fill_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      incr count
    }
  }
  return $count
}

proc microns {block value} {
  return [format %.3f [expr {double($value) / [$block getDefUnits]}]]
}

proc library_cell {inst} {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# driving port of a net through buffers and inverters, with the number of inversions on the way
proc source_port {net} {
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set inst [driver $net]
    if {$inst eq ""} {
      return {}
    }
    if {[get_property [library_cell $inst] is_inverter]} {
      incr inversions
    } elseif {![get_property [library_cell $inst] is_buffer]} {
      return {}
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] $inversions]
}

proc nearest_gate {gates x y} {
  set best ""
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $gate
      set best_distance $distance
    }
  }
  return $best
}

proc lock_cells {block} {
  set status {}
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $status
}

# new cells legalized among the locked ones, touched nets routed anew, extraction as in the final report
proc finish_round {block label status nets} {
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
  check_placement -verbose
  puts "placement after $label: legal"

  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::env(ECO_REPORTS)/${label}_route_drc.rpt
  detailed_route -output_drc $report -verbose 1
  set violations 0
  if {[file exists $report]} {
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  puts "router after $label: $violations violations"
  if {$violations > 0} {
    error "the router left $violations violations after $label, listed in $report"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(ECO_OBJECTS)/$label.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_slack "after $label"
  return $violations
}

set base_masters [cell_masters $block]
set base_fill [fill_count $block]
set base_wires [wire_signatures $block]
report_slack "release 1.1"

# memory clock pins, the leaf buffers that drive them and the enables of their ports
set enable_pins {rclk ren_in wclk wen_in clk ce_in}
set gate_instances {rclk read_gate wclk write_gate clk gate}
set memory_clock_pins {}
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    lappend memory_clock_pins $pin
    set clock_iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set leaf_net [$clock_iterm getNet]
    set buffer [driver $leaf_net]
    if {[llength [$leaf_net getITerms]] != 2 || ![get_property [library_cell $buffer] is_buffer]} {
      error "[get_full_name $pin] is not driven by a leaf buffer of its own"
    }
    set pin_name [[$clock_iterm getMTerm] getName]
    set enable_net [[$inst findITerm [dict get $enable_pins $pin_name]] getNet]

    # the gate takes the name that synthesis gives the patched RTL's gate, so that equivalence pairs the two
    set wrapper [regsub {\.memory$} [$inst getName] {}]
    set gate_name "$wrapper.[dict get $gate_instances $pin_name].gate"
    lappend leaves [list $buffer $leaf_net $enable_net $gate_name]
  }
}
puts "[llength $leaves] memory clock pins, each driven by a leaf buffer of its own"
report_memory_clocks "release 1.1" $memory_clock_pins

# clock gates of release 1.1
set existing_gates {}
foreach inst [$block getInsts] {
  if {[library_cell $inst] ne "" && [get_property [library_cell $inst] is_clock_gate]} {
    lappend existing_gates $inst
  }
}

# fill out, every cell locked
remove_fillers
set status [lock_cells $block]
global_route -start_incremental

# Each leaf buffer is replaced by a gate at its place. The gates' clock pins load the trunk four times as much
# as the buffers did, so its edge at the far gates grows to about 125 ps at the slow corner. ICGx5 has the same
# clock pin as ICGx4 but reaches the memory pin earlier, which the memories' input hold at the fast corner needs.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set touched_nets {}
set gates {}
foreach leaf $leaves {
  lassign $leaf buffer leaf_net enable_net gate_name
  set buffer_name [$buffer getName]
  set clock_net [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] x y
  set orient [$buffer getOrient]

  # scan enable as on the nearest existing gate
  set neighbour [nearest_gate $existing_gates $x $y]
  set scan_enable_net [[$neighbour findITerm SE] getNet]
  lassign [source_port $scan_enable_net] port inversions
  if {$port ne "scan_en" || $inversions % 2} {
    error "[$scan_enable_net getName] of [$neighbour getName] does not follow the scan_en port"
  }

  puts "removed $buffer_name [[$buffer getMaster] getName] at [microns $block $x] [microns $block $y]"
  odb::dbInst_destroy $buffer

  set gate [odb::dbInst_create $block $gate_master $gate_name]
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm GCLK] connect $leaf_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect $scan_enable_net
  puts "added $gate_name [$gate_master getName]: CLK [$clock_net getName], GCLK [$leaf_net getName],\
    ENA [$enable_net getName], SE [$scan_enable_net getName] (as [$neighbour getName], $inversions inversions\
    from scan_en)"
  lappend gates $gate
  foreach net [list $clock_net $leaf_net $enable_net $scan_enable_net] {
    dict set touched_nets [$net getName] $net
  }
}

set violations [finish_round $block gating $status [dict values $touched_nets]]
foreach gate $gates {
  lassign [$gate getLocation] x y
  puts "placed [$gate getName] at [microns $block $x] [microns $block $y] [$gate getOrient]"
}
report_memory_clocks "memory gating" $memory_clock_pins

# hold repair among locked cells, only where the fast corner misses
if {[worst_slack -min -corner fast] < 0} {
  set status [lock_cells $block]
  foreach gate $gates {
    $gate setDoNotTouch 1
  }
  set_dont_use $::env(DONT_USE_CELLS)
  set before_repair [cell_masters $block]
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

  set touched_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_repair $name] && [dict get $before_repair $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  set violations [finish_round $block hold $status [dict values $touched_nets]]
  foreach gate $gates {
    $gate setDoNotTouch 0
  }
}

# refill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "placement after refill: legal"

# changes against release 1.1
set masters [cell_masters $block]
set added 0
set removed 0
set resized 0
dict for {name master} $base_masters {
  if {![dict exists $masters $name]} {
    puts "cell removed: $name $master"
    incr removed
  } elseif {[dict get $masters $name] ne $master} {
    puts "cell resized: $name $master to [dict get $masters $name]"
    incr resized
  }
}
dict for {name master} $masters {
  if {![dict exists $base_masters $name]} {
    puts "cell added: $name $master"
    incr added
  }
}
set rerouted 0
dict for {name signature} [wire_signatures $block] {
  if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne $signature} {
    puts "net rerouted: $name"
    incr rerouted
  }
}
puts "fill: $base_fill cells removed, [fill_count $block] placed"
puts "memory gating: $added cells added, $removed removed, $resized resized, $rerouted nets rerouted,\
  $violations router violations"

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
