# keep-out and pins as in release 1.1, on the compact part's die
source [file join $::env(PROJECT_DIR) flow footprint.tcl]
source [file join [file dirname [info script]] arrangement.tcl]

# pins spread evenly over the free stretches of the south edge, in the order given
proc place_south_over {pins stretches} {
  set length 0.0
  foreach stretch $stretches {
    set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
  }
  set pitch [expr {$length / [llength $pins]}]
  set along [expr {$pitch / 2.0}]
  foreach pin $pins {
    set left $along
    foreach stretch $stretches {
      lassign $stretch from to
      if {$left <= $to - $from} {
        break
      }
      set left [expr {$left - ($to - $from)}]
    }
    place_pin -pin_name $pin -layer M5 -location [list [expr {$from + $left}] 0] -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
}

# the free stretches of the south edge between two positions
proc south_stretches {from to blocked} {
  set stretches {}
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span left right
    if {$left >= $to} {
      break
    }
    if {$left > $from} {
      lappend stretches [list $from $left]
    }
    set from [expr {max($from, $right)}]
  }
  if {$to > $from} {
    lappend stretches [list $from $to]
  }
  return $stretches
}

# Where the line buffers stand on the south edge, the south pins keep 2 um clear of them, so that each port's
# buffer has room beside its pin. The order of release 1.1 stays, with the core clock as near the middle as
# the line buffers allow.
if {$::env(COMPACT_ARRANGEMENT) eq "split"} {
  set clearance 2.0
  set blocked {}
  foreach place [compact_arrangement] {
    lassign $place role index orient left bottom
    if {$role eq "line_buffer"} {
      lassign [compact_master_size fakeregfile_128x64] line_width
      lappend blocked [list [expr {$left - $clearance}] [expr {$left + $line_width + $clearance}]]
    }
  }
  set clock_at $middle
  foreach span $blocked {
    lassign $span left right
    if {$clock_at > $left && $clock_at < $right} {
      set clock_at [expr {$clock_at - $left < $right - $clock_at ? $left : $right}]
    }
  }
  place_pin -pin_name clk -layer M5 -location [list $clock_at 0] -force_to_die_boundary
  place_south_over $west_of_clock [south_stretches $edge_gap [expr {$clock_at - $pitch_gap}] $blocked]
  place_south_over $east_of_clock [south_stretches [expr {$clock_at + $pitch_gap}] [expr {$die_width - $edge_gap}] $blocked]
}
