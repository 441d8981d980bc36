# The memories' clock pins leave their nets before the tree is built, so that the tree builder does not put
# them on a macro tree of their own; cts_post.tcl hangs each one on the register tree again.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "memory clocks: [llength $::memory_clock_pins] pins taken off their nets for the tree"

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5
