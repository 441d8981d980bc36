# Each memory clock gate is fed from the net that feeds the leaf buffer nearest to its memory clock pin, through
# trunk buffers of their own, so that the memory is clocked with the registers around it.
set block [ord::get_db_block]

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# leaf buffers of a clock tree below a net: buffers whose output net reaches a register clock pin
proc leaf_buffers {net} {
  set leaves {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach iterm [clock_loads $current] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match CLKBUF* $master]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set registers 0
        foreach load [clock_loads $output] {
          if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
            incr registers
          }
        }
        if {$registers} {
          lappend leaves $inst
        } else {
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $leaves
}

# Few leaves are ungated, so most memories choose the same leaf net, whose driver was sized for two leaves.
# Their buffers hang instead on a trunk buffer of their own beside that driver, fed from the driver's input.
set ::trunks {}
proc trunk_for {net} {
  set block [ord::get_db_block]
  if {[dict exists $::trunks [$net getName]]} {
    return [dict get $::trunks [$net getName]]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    dict set ::trunks [$net getName] $net
    return $net
  }
  set index [dict size $::trunks]
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] "memory_clock_trunk_$index"]
  set output [odb::dbNet_create $block "memory_clock_trunk_net_$index"]
  $output setSigType CLOCK
  [$trunk findITerm A] connect [[$driver findITerm A] getNet]
  [$trunk findITerm Y] connect $output
  lassign [$driver getLocation] x y
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
  dict set ::trunks [$net getName] $output
  return $output
}

set count 0
foreach entry $::memory_clock_gates {
  lassign $entry gate_name inst_name pin_name net_name
  set gate [$block findInst $gate_name]
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  set source [$block findNet $net_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_buffers $source] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set input $source
  } else {
    set input [trunk_for [[$best findITerm A] getNet]]
  }
  [$gate findITerm CLK] connect $input
  # Synthesis maps the gate to the smallest ICG, whose 300 ps edge into the memory's 25 fF pin made the memory
  # clock 100 ps late. ICGx5 is release 1.2's choice from the plan's gate table, and no repair resizes a gate.
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
  # beside the pin edge of the memory, and legalized below
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
  incr count
}
puts "memory clocks: $count gates on the register tree, [dict size $::trunks] trunks"
global_connect
detailed_placement

# the tree is evened out again with the memory buffers in place
estimate_parasitics -placement
repair_clock_tree
detailed_placement

# the port budgets count from the registers' mean clock arrival once the tree is there
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
