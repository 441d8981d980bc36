set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros by master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set contexts [macros_of fakeram_256x128]
set line_buffers [macros_of fakeregfile_128x64]
set tracker [macros_of fakeram7_256x32]
set statistics [macros_of fakeram_256x64]
if {[llength $contexts] != 4 || [llength $line_buffers] != 4 || [llength $tracker] != 1 || [llength $statistics] != 1} {
  error "macros: expected 4 context, 4 line buffer, 1 tracker and 1 statistics memory"
}
lassign [master_size fakeram_256x128] context_width context_height
lassign [master_size fakeregfile_128x64] line_width line_height
lassign [master_size fakeram7_256x32] tracker_width tracker_height
lassign [master_size fakeram_256x64] statistics_width statistics_height

# R0 has the pins on the west edge and MY on the east edge, so a pair of MY and R0 faces one channel
set channel $::env(SWAP_CHANNEL)

# pin edges stand midway between two M9 straps, where no via stack blocks the pins
set strap_step [expr {$::env(STRAP_PITCH) / 2.0}]
set first_gap [expr {$core_left + $::env(STRAP_OFFSET) + $::env(STRAP_WIDTH) / 2.0 + $strap_step / 2.0}]
proc between_straps {x first step} {
  expr {$first + round(($x - $first) / $step) * $step}
}

# The memories' M4 pins are 24 nm squares on the pin edge, and the router reached those of a line buffer
# without spacing faults only with the pin centred between two M5 tracks: a west pin edge 20 nm and an east
# one 44 nm past a multiple of 0.048 um.
proc on_pin_phase {x phase} {
  expr {$phase + round(($x - $phase) / 0.048) * 0.048}
}
set pair_width [expr {2 * $context_width + $channel}]

# tracker at the west end of the north edge, pins facing east
place_macro -macro_name $tracker -location [list $core_left [expr {$core_top - $tracker_height}]] -orientation MY

# statistics on the north edge just west of the keep-out, pins facing west
set statistics_left [expr {$die_width - $::env(KEEPOUT_SIZE) - $statistics_width}]
set statistics_left [between_straps [expr {$statistics_left - $strap_step / 2.0}] $first_gap $strap_step]
set statistics_left [on_pin_phase [expr {$statistics_left - 0.024}] 0.020]
place_macro -macro_name $statistics -location [list $statistics_left [expr {$core_top - $statistics_height}]] -orientation R0

# two context pairs with their line buffers below, spaced evenly between tracker and statistics
set span_left [expr {$core_left + $tracker_width}]
set gap [expr {($statistics_left - $span_left - 2 * $pair_width) / 3.0}]
if {$gap < 5.0} {
  error "macros: the north edge leaves $gap um between macros, under the 5 um channel"
}
set context_bottom [expr {$core_top - $context_height}]
set line_bottom [expr {$context_bottom - $line_height}]
for {set pair 0} {$pair < 2} {incr pair} {
  set pair_left [expr {$span_left + $gap + $pair * ($pair_width + $gap)}]
  set channel_left [between_straps [expr {$pair_left + $context_width}] $first_gap $strap_step]
  set channel_left [on_pin_phase $channel_left 0.044]
  set pair_left [expr {$channel_left - $context_width}]
  set channel_right [on_pin_phase [between_straps [expr {$channel_left + $channel}] $first_gap $strap_step] 0.020]
  place_macro -macro_name [lindex $contexts [expr {2 * $pair}]] -location [list $pair_left $context_bottom] -orientation MY
  place_macro -macro_name [lindex $contexts [expr {2 * $pair + 1}]] -location [list $channel_right $context_bottom] -orientation R0
  place_macro -macro_name [lindex $line_buffers [expr {2 * $pair}]] -location [list [expr {$channel_left - $line_width}] $line_bottom] -orientation MY
  place_macro -macro_name [lindex $line_buffers [expr {2 * $pair + 1}]] -location [list $channel_right $line_bottom] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
