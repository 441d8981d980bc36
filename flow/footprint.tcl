set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# keep-out at the north-east corner of the die, for placement and for every routing layer
set keepout $::env(KEEPOUT_SIZE)
set keepout_left [expr {round(($die_width - $keepout) * $dbu)}]
set keepout_bottom [expr {round(($die_height - $keepout) * $dbu)}]
odb::dbBlockage_create $block $keepout_left $keepout_bottom [$die xMax] [$die yMax]
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $name] $keepout_left $keepout_bottom [$die xMax] [$die yMax]
}

# Rows are cut back to the keep-out's west edge, and one row further down as well: the rail on the row edge
# just below the keep-out would otherwise find no room for its via stack to M9.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_limit [expr {$keepout_bottom - $row_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_limit || [$box xMax] <= $keepout_left} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($keepout_left - $row_x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# the block's pins whose names match a pattern, in the order of their bit index
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}
}

# pins spread evenly between two positions along one edge, in the order given
set ::placed_pins {}
proc place_edge {pins edge layer from to} {
  set block [ord::get_db_block]
  set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
  set count [llength $pins]
  set pitch [expr {($to - $from) / $count}]
  set position [expr {$from + $pitch / 2.0}]
  foreach pin $pins {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    lappend ::placed_pins $pin
    set position [expr {$position + $pitch}]
  }
}

# the tracker memory stands at the west end of the north edge, so the raw input stays below it
set tracker_height 42.0
set edge_gap 5.0
set west_pins [concat [ports_matching s_raw_tdata*] [ports_matching s_raw_tuser*] s_raw_tlast s_raw_tvalid s_raw_tready]
place_edge $west_pins west M4 [expr {$core_bottom + $edge_gap}] [expr {$core_top - $tracker_height - $edge_gap}]

# rgb output on the east edge, below the keep-out
set east_pins [concat [ports_matching m_rgb_tdata*] [ports_matching m_rgb_tuser*] m_rgb_tlast m_rgb_tvalid m_rgb_tready]
place_edge $east_pins east M4 [expr {$core_bottom + $edge_gap}] [expr {$die_height - $keepout - $edge_gap}]

# south edge: the core clock in the middle, the core's ports west of it and the ring's east of it,
# and each scan chain's input and output side by side
set middle [expr {$die_width / 2.0}]
set pitch_gap 2.0
set west_of_clock {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west_of_clock "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west_of_clock switch_valid {switch_context[0]} {switch_context[1]} switch_ready rst_n
set east_of_clock [concat ring_clk ring_rst_n [ports_matching ring_node_id*] ring_in_ctrl [ports_matching ring_in_data*] \
  ring_out_ctrl [ports_matching ring_out_data*] scan_en]
for {set chain 8} {$chain < 16} {incr chain} {
  lappend east_of_clock "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
lappend ::placed_pins clk
place_edge $west_of_clock south M5 $edge_gap [expr {$middle - $pitch_gap}]
place_edge $east_of_clock south M5 [expr {$middle + $pitch_gap}] [expr {$die_width - $edge_gap}]

# every pin of the block must have been placed above
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $::placed_pins [$bterm getName]] < 0} {
    error "footprint: pin [$bterm getName] has no place on the floorplan"
  }
}
