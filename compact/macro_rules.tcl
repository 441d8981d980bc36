# Faults of the memories' placement against release 1.1's rules: a legal orientation, inside the core and clear
# of the keep-out, flush with a core edge, on no other memory, at least 5 um free before the pin edge, and the
# pin edge midway between two M9 straps on the M5 track phase of its side.
proc compact_macro_faults {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
  set keepout_box [list [expr {[$die xMax] - $keepout}] [expr {[$die yMax] - $keepout}] [$die xMax] [$die yMax]]
  set channel [expr {round(5.0 * $dbu)}]
  set half_pitch [expr {$::env(STRAP_PITCH) / 2.0}]
  set first [expr {double([$core xMin]) / $dbu + $::env(STRAP_OFFSET) + $::env(STRAP_WIDTH) / 2.0 + $half_pitch / 2.0}]
  set faults {}

  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $boxes] != 10} {
    lappend faults "[dict size $boxes] memories, not 10"
  }

  dict for {name box} $boxes {
    lassign $box left bottom right top
    set orient [[$block findInst $name] getOrient]
    if {$orient ni {R0 MX MY R180}} {
      lappend faults "$name has orientation $orient"
      continue
    }
    if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[compact_boxes_overlap $box $keepout_box]} {
      lappend faults "$name enters the keep-out"
    }
    # A memory's M4 pins keep it on the 0.048 um track grid, so on an edge off that grid it stands up to one
    # track inside, where no row fits.
    set track [expr {round(0.048 * $dbu)}]
    if {$left - [$core xMin] >= $track && [$core xMax] - $right >= $track &&
        $bottom - [$core yMin] >= $track && [$core yMax] - $top >= $track} {
      lappend faults "$name is flush with no core edge"
    }
    dict for {other other_box} $boxes {
      if {$other ne $name && [string compare $name $other] < 0 && [compact_boxes_overlap $box $other_box]} {
        lappend faults "$name overlaps $other"
      }
    }

    # the channel before the pin edge, over the memory's whole height
    if {$orient in {R0 MX}} {
      set side west
      set pins $left
      set front [list [expr {$left - $channel}] $bottom $left $top]
    } else {
      set side east
      set pins $right
      set front [list $right $bottom [expr {$right + $channel}] $top]
    }
    set blocked [expr {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]}]
    dict for {other other_box} $boxes {
      if {$other ne $name && [compact_boxes_overlap $front $other_box]} {
        set blocked 1
      }
    }
    if {$blocked} {
      lappend faults "$name has under 5 um before its $side pin edge"
    }

    set pins_um [expr {double($pins) / $dbu}]
    set phase [expr {$side eq "west" ? 20 : 44}]
    set from_grid [expr {$pins_um - $first - round(($pins_um - $first) / $half_pitch) * $half_pitch}]
    if {(round($pins_um * 1000) - $phase) % 48 != 0 || abs($from_grid) > 0.025} {
      lappend faults [format "%s has its %s pin edge at %.3f um, %.3f um from midway between straps" \
        $name $side $pins_um $from_grid]
    }
  }
  return $faults
}

proc compact_boxes_overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
