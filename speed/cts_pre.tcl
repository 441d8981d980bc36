# Each memory clock pin is driven by a clock gate of its own. The gates leave the clock net before the tree is
# built, so that the tree builder does not put them and the memories on a macro tree; cts_post.tcl hangs each
# gate on the register tree again, where release 1.1 had the leaf buffer of its memory clock pin.
set block [ord::get_db_block]
set ::memory_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "memory clock pin [$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::memory_clock_gates [list [$gate getName] [$inst getName] [[$iterm getMTerm] getName] \
      [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  }
}
puts "memory clocks: [llength $::memory_clock_gates] gates taken off their nets for the tree"

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5
