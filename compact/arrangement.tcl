# Positions of the ten memories for the arrangement that COMPACT_ARRANGEMENT names, from the die and core alone,
# so that the pin script can keep the south pins clear of the line buffers before the memories are placed.
# Each entry is {role index orientation left bottom}. R0 and MX have the pins on the west edge, MY and R180 on
# the east edge.

proc compact_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Pin edges stand midway between two M9 straps, on a grid of half the strap pitch, and on the M5 track phase of
# their side: a west pin edge 20 nm and an east one 44 nm past a multiple of 0.048 um. A step of the grid is
# counted from the first midway point inside the core.
proc compact_pin_edge {step side} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set half_pitch [expr {$::env(STRAP_PITCH) / 2.0}]
  set first [expr {double([$core xMin]) / $dbu + $::env(STRAP_OFFSET) + $::env(STRAP_WIDTH) / 2.0 + $half_pitch / 2.0}]
  set phase [expr {$side eq "west" ? 0.020 : 0.044}]
  set x [expr {$first + $step * $half_pitch}]
  expr {$phase + round(($x - $phase) / 0.048) * 0.048}
}

# the first step whose pin edge lies at or beyond x
proc compact_step_from {x side} {
  set half_pitch [expr {$::env(STRAP_PITCH) / 2.0}]
  set step [expr {int(floor(($x - [compact_pin_edge 0 $side]) / $half_pitch)) - 1}]
  while {[compact_pin_edge $step $side] < $x - 1e-6} {
    incr step
  }
  return $step
}

# the last step whose pin edge lies at or before x
proc compact_step_to {x side} {
  set step [expr {[compact_step_from $x $side] + 1}]
  while {[compact_pin_edge $step $side] > $x + 1e-6} {
    incr step -1
  }
  return $step
}

proc compact_arrangement {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {double([$core xMin]) / $dbu}]
  set core_bottom [expr {double([$core yMin]) / $dbu}]
  set core_top [expr {double([$core yMax]) / $dbu}]
  set keepout_left [expr {double([[$block getDieArea] xMax]) / $dbu - $::env(KEEPOUT_SIZE)}]
  lassign [compact_master_size fakeram_256x128] context_width context_height
  lassign [compact_master_size fakeregfile_128x64] line_width line_height
  lassign [compact_master_size fakeram7_256x32] tracker_width tracker_height
  lassign [compact_master_size fakeram_256x64] statistics_width statistics_height
  set half_pitch [expr {$::env(STRAP_PITCH) / 2.0}]
  set pin_channel 5.0
  set places {}

  # tracker at the west end of the north edge, pins facing east
  set step [compact_step_from [expr {$core_left + $tracker_width}] east]
  set tracker_pins [compact_pin_edge $step east]
  lappend places [list tracker 0 MY [expr {$tracker_pins - $tracker_width}] [expr {$core_top - $tracker_height}]]

  switch $::env(COMPACT_ARRANGEMENT) {
    paired {
      # Four columns along the north edge, each a line buffer facing its context memory across one channel,
      # mirrored in turn so that the backs of two context memories or two line buffers stand together:
      # buffer 0 and context 0, context 1 and buffer 1, buffer 2 and context 2, context 3 and buffer 3.
      set channel_steps [expr {round($::env(LINE_BUFFER_CHANNEL) / $half_pitch)}]
      set right [expr {$tracker_pins + $pin_channel}]
      for {set column 0} {$column < 4} {incr column} {
        if {$column % 2 == 0} {
          set step [compact_step_from [expr {$right + $line_width}] east]
          set line_left [expr {[compact_pin_edge $step east] - $line_width}]
          set context_left [compact_pin_edge [expr {$step + $channel_steps}] west]
          set right [expr {$context_left + $context_width}]
          lappend places [list line_buffer $column MY $line_left [expr {$core_top - $line_height}]]
          lappend places [list context $column R0 $context_left [expr {$core_top - $context_height}]]
        } else {
          set step [compact_step_from [expr {$right + $context_width}] east]
          set context_left [expr {[compact_pin_edge $step east] - $context_width}]
          set line_left [compact_pin_edge [expr {$step + $channel_steps}] west]
          set right [expr {$line_left + $line_width}]
          lappend places [list context $column MY $context_left [expr {$core_top - $context_height}]]
          lappend places [list line_buffer $column R0 $line_left [expr {$core_top - $line_height}]]
        }
      }

      # statistics east of the last line buffer, pins facing west
      set statistics_left [compact_pin_edge [compact_step_from [expr {$right + $pin_channel}] west] west]
      lappend places [list statistics 0 R0 $statistics_left [expr {$core_top - $statistics_height}]]
    }
    split {
      # statistics on the north edge just west of the keep-out, pins facing west
      set statistics_left [compact_pin_edge [compact_step_to [expr {$keepout_left - $statistics_width}] west] west]
      lappend places [list statistics 0 R0 $statistics_left [expr {$core_top - $statistics_height}]]

      # Two context pairs on the north edge, each facing its swap channel as in release 1.1, spaced evenly
      # between tracker and statistics. The line buffers stand on the south edge in two pairs that face the
      # same channels, so that the swap logic has one channel from the south edge to the north.
      set channel_steps [expr {round($::env(SWAP_CHANNEL) / $half_pitch)}]
      set pair_width [expr {2 * $context_width + $channel_steps * $half_pitch}]
      set gap [expr {($statistics_left - $tracker_pins - 2 * $pair_width) / 3.0}]
      for {set pair 0} {$pair < 2} {incr pair} {
        set ideal [expr {$tracker_pins + $gap + $pair * ($pair_width + $gap) + $context_width}]
        set step [compact_step_from [expr {$ideal - $half_pitch / 2.0}] east]
        set west_pins [compact_pin_edge $step east]
        set east_pins [compact_pin_edge [expr {$step + $channel_steps}] west]
        lappend places [list context [expr {2 * $pair}] MY [expr {$west_pins - $context_width}] \
          [expr {$core_top - $context_height}]]
        lappend places [list context [expr {2 * $pair + 1}] R0 $east_pins [expr {$core_top - $context_height}]]
        lappend places [list line_buffer [expr {2 * $pair}] MY [expr {$west_pins - $line_width}] $core_bottom]
        lappend places [list line_buffer [expr {2 * $pair + 1}] R0 $east_pins $core_bottom]
      }
    }
    default {
      error "macros: COMPACT_ARRANGEMENT is $::env(COMPACT_ARRANGEMENT), not paired or split"
    }
  }
  return $places
}
