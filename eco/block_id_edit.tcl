read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(START_DEF)
set block [ord::get_db_block]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the start layout"
  }
  return $net
}

proc pin_of {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no cell $inst_name in the start layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc touch {net} {
  dict set ::changed [$net getName] $net
}

set changed {}
set new_nets {}

# Existing nets that the select taps, each with the driver that it has in release 1.3. The start layout is held to
# its digest before this runs, so the names are those of that layout; the drivers guard against any other.
set taps {
  address_upper _42449_ _70144_ Y
  address_1 net1122 rebuffer1122 Y
  address_2_or_3 _15724_ _45503_ Y
  address_0 _15726_ _45505_ Y
  in_reset net2630 rebuffer2630 Y
}
set tap_nets {}
foreach {signal name cell pin} $taps {
  set net [find_net $name]
  set driver [driver_of $net]
  if {[[$driver getInst] getName] ne $cell || [[$driver getMTerm] getName] ne $pin} {
    error "$name is driven by [[$driver getInst] getName]/[[$driver getMTerm] getName], not $cell/$pin"
  }
  dict set tap_nets $signal $net
}

# next state of each set bit of 0xB1DC0C01, as release 1.3 drives its flop's D pin
set constant 0xB1DC0C01
set next_state {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {($constant >> $bit) & 1} {
    set iterm [pin_of "registers.acknowledge_value\[$bit\]\$_SDFF_PP0_" D]
    dict set next_state $bit [$iterm getNet]
  }
}
puts "block id: [dict size $next_state] set bits"

proc net_for {signal} {
  if {[dict exists $::tap_nets $signal]} {
    return [dict get $::tap_nets $signal]
  }
  if {[regexp {^old_(\d+)$} $signal -> bit]} {
    return [dict get $::next_state $bit]
  }
  if {[regexp {^old_(\d+)_n$} $signal -> bit]} {
    set driver [driver_of [dict get $::next_state $bit]]
    set inst [$driver getInst]
    if {![string match INV* [[$inst getMaster] getName]]} {
      error "bit $bit: [$inst getName] is no inverter"
    }
    return [[$inst findITerm A] getNet]
  }
  if {![dict exists $::new_nets $signal]} {
    set net [odb::dbNet_create $::block "block_id_$signal"]
    $net setSigType SIGNAL
    dict set ::new_nets $signal $net
  }
  return [dict get $::new_nets $signal]
}

# Spare cells by cluster: 48 by the address decode and the flops of bits 0, 10 and 11, 49 and 45 by the flops of
# bits 18 to 31, and 44 left free. Each line is a spare and its pins; 'low' leaves an input on the tie. The select
# is (address[15:4] == 0x004) & address[1] & !(address[2] | address[3]) & !address[0], gated with the retimed
# reset, and is made twice from the same decode: by cluster 48 for its own bits and by cluster 49 for the rest. A
# single spare inverter driving all twelve bits across 70 um missed setup at SS by 26 ps. Each bit takes
# next | select from a spare beside its flop: AO22 with the inputs of each pair joined, an inverting gate and an
# inverter, or a NAND of the inverted next state and the inverted select. A NAND2 with its inputs joined serves as
# an inverter where a cluster has none left, and an AOI21 or OAI21 with one input left low as a NAND2.
set spares {
  spare_48_nand2_0 {A address_upper B address_1 Y decode_n}
  spare_48_nor2_0 {A decode_n B address_2_or_3 Y address}
  spare_48_buf_0 {A address Y address_right}
  spare_49_nor2_0 {A address_0 B in_reset Y running_0}
  spare_49_nand2_0 {A address_right B running_0 Y select_n}
  spare_49_inv_0 {A select_n Y select}
  spare_45_buf_0 {A select Y select_low}
  spare_48_oai21_0 {A1 address A2 low B running_0 Y select_n_left}
  spare_48_inv_2 {A select_n_left Y select_left}

  spare_48_mux_0 {A1 old_0 A2 old_0 B1 select_left B2 select_left Y bit_0}
  spare_48_nand2_1 {A old_10_n B select_n_left Y bit_10}
  spare_48_aoi21_0 {A1 old_11_n A2 select_n_left B low Y bit_11}

  spare_49_mux_0 {A1 old_31 A2 old_31 B1 select B2 select Y bit_31}
  spare_49_nor2_1 {A old_29 B select Y bit_29_n}
  spare_49_inv_1 {A bit_29_n Y bit_29}
  spare_49_aoi21_0 {A1 old_23 A2 old_23 B select Y bit_23_n}
  spare_49_inv_2 {A bit_23_n Y bit_23}
  spare_49_nand2_1 {A old_18 B old_18 Y inverted_18}
  spare_49_oai21_0 {A1 inverted_18 A2 low B select_n Y bit_18}

  spare_45_mux_0 {A1 old_20 A2 old_20 B1 select_low B2 select_low Y bit_20}
  spare_45_nor2_0 {A old_24 B select_low Y bit_24_n}
  spare_45_inv_0 {A bit_24_n Y bit_24}
  spare_45_nor2_1 {A old_28 B select_low Y bit_28_n}
  spare_45_inv_1 {A bit_28_n Y bit_28}
  spare_45_aoi21_0 {A1 old_22 A2 old_22 B select_low Y bit_22_n}
  spare_45_inv_2 {A bit_22_n Y bit_22}
  spare_45_nand2_1 {A old_19 B old_19 Y inverted_19}
  spare_45_nand2_0 {A inverted_19 B select_n Y bit_19}
}

foreach {spare pins} $spares {
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "no spare $spare"
  }
  regexp {^spare_(\d+)_} $spare -> cluster
  set tie_net [[pin_of spare_${cluster}_tie L] getNet]
  dict for {pin signal} $pins {
    set iterm [pin_of $spare $pin]
    set old [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$old eq "NULL" || [$old getName] ne [$tie_net getName]} {
        error "$spare/$pin is not on its tie cell"
      }
      if {$signal eq "low"} {
        continue
      }
      touch $tie_net
      $iterm disconnect
    } elseif {$old ne "NULL"} {
      error "$spare/$pin already drives [$old getName]"
    }
    set net [net_for $signal]
    $iterm connect $net
    touch $net
    puts "block id: $spare/$pin [$net getName]"
  }
}

# each flop's D pin moves from release 1.3's next state to the OR of its bit
dict for {bit old} $next_state {
  set iterm [pin_of "registers.acknowledge_value\[$bit\]\$_SDFF_PP0_" D]
  $iterm disconnect
  $iterm connect [dict get $new_nets bit_$bit]
  touch $old
}

foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set names [lsort [dict keys $changed]]
puts "block id: [expr {[llength $spares] / 2}] spare cells connected, [dict size $new_nets] nets added,\
  [llength $names] nets to route"

set channel [open $::env(CHANGED_NETS) w]
puts $channel [join $names \n]
close $channel
write_def $::env(EDITED_DEF)
write_verilog $::env(EDITED_NETLIST)
