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

# Nets that the change meets, each with its driver in release 1.4, which guards against any other layout. The
# reset term of acknowledge_gate's enable is the AND of the AO221 that drives the gate's enable pin.
set known {
  enable _15721_ _45500_ Y
  in_reset net3771 rebuffer3771 Y
  next_1 _28265_ _57142_ Y
  select_left block_id_select_left spare_48_inv_2 Y
  low spare_48_low spare_48_tie L
}
set nets {}
foreach {signal name cell pin} $known {
  set net [find_net $name]
  set driver [driver_of $net]
  if {[[$driver getInst] getName] ne $cell || [[$driver getMTerm] getName] ne $pin} {
    error "$name is driven by [$driver getInst]/[[$driver getMTerm] getName], not $cell/$pin"
  }
  dict set nets $signal $net
}
set gate [pin_of "registers.acknowledge_gate.gate" ENA]
if {[[$gate getNet] getName] ne [[dict get $nets enable] getName]} {
  error "acknowledge_gate's enable is not on [[dict get $nets enable] getName]"
}
set flop_1 "registers.acknowledge_value\[1\]\$_SDFF_PP0_"
if {[[[pin_of $flop_1 D] getNet] getName] ne [[dict get $nets next_1] getName]} {
  error "acknowledge_value\[1\] does not take [[dict get $nets next_1] getName]"
}

proc net_for {signal} {
  if {[dict exists $::nets $signal]} {
    return [dict get $::nets $signal]
  }
  set net [odb::dbNet_create $::block "reset_read_$signal"]
  $net setSigType SIGNAL
  dict set ::nets $signal $net
  dict set ::new_nets [$net getName] 1
  return $net
}

# Each line moves one pin to a signal. The gate's enable loses its reset term when one input of the AND goes to
# the tie of cluster 48, the nearest, and bit 0 of BLOCK_ID leaves when its AO22's select inputs go there too. Bit
# 1 takes next | select from the free NOR2 of cluster 48 and the free inverter nearest its flop, with the select
# that bit 0 took.
set moves [list \
  _45500_ A2 low \
  spare_48_mux_0 B1 low \
  spare_48_mux_0 B2 low \
  spare_48_nor2_1 A next_1 \
  spare_48_nor2_1 B select_left \
  spare_48_nor2_1 Y bit_1_n \
  spare_48_inv_1 A bit_1_n \
  spare_48_inv_1 Y bit_1 \
  $flop_1 D bit_1 \
]

set new_nets {}
set changes {}
foreach {inst_name pin signal} $moves {
  set iterm [pin_of $inst_name $pin]
  set old [$iterm getNet]
  set net [net_for $signal]
  if {[string match spare_* $inst_name] && [$iterm isInputSignal] && $signal ne "low"
      && ($old eq "NULL" || [$old getName] ne "spare_48_low")} {
    error "$inst_name/$pin is not on its tie cell"
  }
  if {[$iterm isOutputSignal] && $old ne "NULL"} {
    error "$inst_name/$pin already drives [$old getName]"
  }
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      error "$inst_name/$pin is already on [$net getName]"
    }
    $iterm disconnect
    lappend changes "leave [$old getName] $inst_name $pin"
  }
  $iterm connect $net
  if {[dict exists $new_nets [$net getName]]} {
    lappend changes "new [$net getName] $inst_name $pin"
  } else {
    lappend changes "join [$net getName] $inst_name $pin"
  }
  puts "reset read: $inst_name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

# spare cells that the change takes, by kind and cluster, counted from the cells that get an output
set count {}
foreach {inst_name pin signal} $moves {
  set inst [$block findInst $inst_name]
  if {[regexp {^spare_(\d+)_} $inst_name -> cluster] && [[$inst findITerm $pin] isOutputSignal]} {
    regexp {^([A-Z]+[0-9]*)} [[$inst getMaster] getName] -> kind
    dict incr count "$kind in cluster $cluster"
  }
}
puts "reset read: spare cells used: [join [lmap {key value} $count {string cat "$value " $key}] {, }]"
puts "reset read: [llength $changes] pin changes, [dict size $new_nets] nets added"

set channel [open $::env(CHANGES) w]
puts $channel [join $changes \n]
close $channel
write_def $::env(EDITED_DEF)
write_verilog $::env(EDITED_NETLIST)
