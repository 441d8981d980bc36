# Scan chains are stitched by place after global placement. Chains 0 to SCAN_CHAINS-2 share the core flops
# in equal counts, in vertical stripes from west to east; the last chain holds the ring flops. Each chain
# runs north through the west half of its stripe and back south through the east half, so that it starts
# and ends near its ports on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# the database escapes brackets in names, the timer does not
proc plain {name} {
  string map {\\ {}} $name
}
proc flop_pin {name pin} {
  get_pins "[string map {\[ \\[ \] \\]} $name]/$pin"
}

set ::scan_ring {}
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ::scan_ring [get_full_name $cell] 1
}
set core_flops {}
set ring_flops {}
set ::scan_inst {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict set ::scan_inst [plain [$inst getName]] $inst
  if {[dict exists $::scan_ring [plain [$inst getName]]]} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# flops that capture a signal of the other clock, and of these the first stages of synchronizers:
# those whose output reaches a single flop, the second stage
proc flop_name {pin} {
  get_full_name [get_cells -of_objects $pin]
}
set receivers {}
set second_stage {}
foreach inst $ring_flops {
  set name [plain [$inst getName]]
  foreach end [get_fanout -from [flop_pin $name QN] -flat -endpoints_only] {
    if {[get_property $end is_port]} {
      continue
    }
    set target [flop_name $end]
    if {![dict exists $::scan_ring $target] && [get_full_name $end] eq "$target/D"} {
      dict set receivers $target 1
    }
  }
  foreach start [get_fanin -to [flop_pin $name D] -flat -startpoints_only] {
    if {[get_property $start is_port]} {
      continue
    }
    if {![dict exists $::scan_ring [flop_name $start]]} {
      dict set receivers $name 1
    }
  }
}
dict for {name flag} $receivers {
  set ends {}
  foreach end [get_fanout -from [flop_pin $name QN] -flat -endpoints_only] {
    if {![get_property $end is_port] && [string match */D [get_full_name $end]]} {
      lappend ends [flop_name $end]
    }
  }
  set ends [lsort -unique $ends]
  set next [lindex $ends 0]
  if {[llength $ends] == 1 && $next ne $name && [dict exists $::scan_ring $name] == [dict exists $::scan_ring $next]} {
    dict set second_stage $name $next
  }
}
dict for {first second} $second_stage {
  puts "scan stitch: $second follows $first"
}
puts "scan stitch: [llength $core_flops] core flops, [llength $ring_flops] ring flops,\
  [dict size $receivers] crossing receivers, [dict size $second_stage] of them next to their only successor"

proc by_place {flops} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  return $placed
}

# a chain through a stripe: north through its west half, south through its east half
proc snake {placed} {
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

set placed [lsort -integer -index 1 [by_place $core_flops]]
set core_chains [expr {$chain_count - 1}]
set chains {}
set total [llength $placed]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [lmap inst [snake [lrange $placed $first $last]] {plain [$inst getName]}]
}
lappend chains [lmap inst [snake [by_place $ring_flops]] {plain [$inst getName]}]

# each synchronizer's second stage follows its first, so that the first stage feeds nothing else in shift
dict for {first second} $second_stage {
  set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $second}]
  set chains [lmap chain $chains {
    set at [lsearch -exact $chain $first]
    expr {$at < 0 ? $chain : [linsert $chain [expr {$at + 1}] $second]}
  }]
}

# no chain ends on a flop that captures the other clock
set chains [lmap chain $chains {
  set at [expr {[llength $chain] - 1}]
  while {$at > 0 && ([dict exists $receivers [lindex $chain $at]] || [lsearch -exact [dict values $second_stage] [lindex $chain $at]] >= 0)} {
    incr at -1
  }
  concat [lreplace $chain $at $at] [list [lindex $chain $at]]
}]

# the constant that drove a scan output goes, with the buffers and tie cells that served only it
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out through a buffer
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain 0
foreach names $chains {
  set net [port_net $block "scan_in\[$chain\]"]
  foreach name $names {
    set inst [dict get $::scan_inst $name]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set constant [$output getNet]
  $output disconnect

  # The last QN also feeds the core's logic, so the port gets a buffer of its own, which timing repair
  # must leave in place.
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$port_buffer findITerm A] connect $net
  [$port_buffer findITerm Y] connect $port_net
  $output connect $port_net
  set pin_box [[lindex [$output getBPins] 0] getBBox]
  $port_buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin]}]
  $port_buffer setPlacementStatus PLACED
  $port_buffer setDoNotTouch 1
  if {$constant ne "NULL"} {
    remove_unread $constant
  }
  puts "scan stitch: chain $chain has [llength $names] flops"
  incr chain
}
