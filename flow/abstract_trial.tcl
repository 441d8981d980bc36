set platform $::env(PLATFORM_DIR)
set out $::env(TRIAL_DIR)
set keepout $::env(KEEPOUT_SIZE)
file mkdir $out
file delete $out/route_drc.rpt $out/chip.def
set summary [open $out/summary.txt w]
set failures {}

proc note {line} {
  puts $::summary $line
  puts $line
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc to_dbu {microns} {
  expr {round($microns * $::dbu)}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# group of a wire shape among the groups of touching shapes
proc root {node} {
  while {[dict get $::parent $node] ne $node} {
    set node [dict get $::parent $node]
  }
  return $node
}

proc corners {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# obstructions or pin shapes of an instance in chip coordinates, as {layer {x0 y0 x1 y1}}
proc placed_shapes {inst kind} {
  set master [$inst getMaster]
  set boxes {}
  if {$kind eq "obstruction"} {
    set boxes [$master getObstructions]
  } else {
    foreach terminal [$master getMTerms] {
      foreach pin [$terminal getMPins] {
        lappend boxes {*}[$pin getGeometry]
      }
    }
  }
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    set rect [$box getBox]
    [$inst getTransform] apply $rect
    lappend shapes [list [$layer getName] [corners $rect]]
  }
  return $shapes
}

proc layer_order {first second} {
  expr {[[$::tech findLayer $first] getNumber] - [[$::tech findLayer $second] getNumber]}
}

proc layers_of {shapes} {
  set layers {}
  foreach shape $shapes {
    lappend layers [lindex $shape 0]
  }
  lsort -command layer_order [lsort -unique $layers]
}

proc listed {items} {
  expr {[llength $items] ? [join $items " "] : "none"}
}

proc counted {shapes layers} {
  expr {[llength $shapes] ? "[llength $shapes] on [join $layers " "]" : "none"}
}

# kit and block views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(ABSTRACT)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set design blenheim_dpc
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "$::env(ABSTRACT) has no macro $design"
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]

# The sensor stand-in keeps its obstructions 0.072 um (the spacing to wide metal on M4 and M5) inside its
# outline. Drawn up to the outline they abut the block's obstructions along the notch, and the router reports
# every abutting edge as a short.
set inset 0.072
if {[info exists ::env(SENSOR_INSET)]} {
  set inset $::env(SENSOR_INSET)
}

# sensor stand-in
set far [expr {$keepout - $inset}]
set pin_x [expr {$keepout / 2.0}]
set pin_left [expr {$pin_x - 0.06}]
set pin_right [expr {$pin_x + 0.06}]
set pin_bottom [expr {$keepout - 0.5}]
set gap_bottom [expr {$pin_bottom - 0.1}]
set sensor_lef $out/thermal_sensor.lef
set lef [open $sensor_lef w]
puts $lef "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE $keepout BY $keepout ;
  SYMMETRY X Y ;
  PIN sense
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT $pin_left $pin_bottom $pin_right $keepout ;
    END
  END sense
  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;\n      RECT $inset $inset $far $far ;"
}
puts $lef "    LAYER M5 ;
      RECT $inset $inset $far $gap_bottom ;
      RECT $inset $gap_bottom [expr {$pin_left - 0.1}] $far ;
      RECT [expr {$pin_right + 0.1}] $gap_bottom $far $far ;
  END
END thermal_sensor

END LIBRARY"
close $lef
read_lef $sensor_lef

# chip with 30 um of margin north and east of the block
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip chip]
set block_x 10.0
set block_y 10.0
set die_x [expr {$block_x + $width + 30}]
set die_y [expr {$block_y + $height + 30}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set dpc [odb::dbInst_create $block $master dpc]
$dpc setLocation [to_dbu $block_x] [to_dbu $block_y]
$dpc setPlacementStatus FIRM
set sensor_x [expr {$block_x + $width - $keepout}]
set sensor_y [expr {$block_y + $height - $keepout}]
set sensor [odb::dbInst_create $block [$db findMaster thermal_sensor] sensor]
$sensor setLocation [to_dbu $sensor_x] [to_dbu $sensor_y]
$sensor setPlacementStatus FIRM

# port on the north edge, on the M5 track nearest the sensor pin
set net [odb::dbNet_create $block sense]
set port [odb::dbBTerm_create $net sense]
$port setIoType INPUT
[$sensor findITerm sense] connect $net
set m5 [$tech findLayer M5]
set target [to_dbu [expr {$sensor_x + $pin_x}]]
set track {}
foreach x [[$block findTrackGrid $m5] getGridX] {
  if {$track eq {} || abs($x - $target) < abs($track - $target)} {
    set track $x
  }
}
set port_box [list [expr {$track - [to_dbu 0.012]}] [expr {[to_dbu $die_y] - [to_dbu 0.084]}] [expr {$track + [to_dbu 0.012]}]\
  [to_dbu $die_y]]
set port_pin [odb::dbBPin_create $port]
odb::dbBox_create $port_pin $m5 {*}$port_box
$port_pin setPlacementStatus FIRM

set outline [corners [$dpc getBBox]]
set notch [corners [$sensor getBBox]]
note "abstract [file normalize $::env(ABSTRACT)]"
note "die [microns [to_dbu $die_x]] x [microns [to_dbu $die_y]] um, block at ($block_x, $block_y), sensor at\
  ([microns [to_dbu $sensor_x]], [microns [to_dbu $sensor_y]]), port sense on M5 at x [microns $track]"

# the keep-out must hold nothing of the block on any layer
set block_obstructions [placed_shapes $dpc obstruction]
set in_keepout {}
foreach shape [concat $block_obstructions [placed_shapes $dpc pin]] {
  if {[overlaps [lindex $shape 1] $notch]} {
    lappend in_keepout $shape
  }
}
set layers [layers_of $in_keepout]
note "block shapes in the keep-out: [counted $in_keepout $layers]"
if {[llength $in_keepout]} {
  lappend failures "the block obstructs the keep-out on [llength $layers] layers"
}

set sensor_shapes [concat [placed_shapes $sensor obstruction] [placed_shapes $sensor pin]]
set clashes {}
foreach shape $sensor_shapes {
  foreach obstruction $block_obstructions {
    if {[lindex $shape 0] eq [lindex $obstruction 0] && [overlaps [lindex $shape 1] [lindex $obstruction 1]]} {
      lappend clashes $shape
      break
    }
  }
}
set layers [layers_of $clashes]
note "sensor shapes over block obstructions: [counted $clashes $layers]"
if {[llength $clashes]} {
  lappend failures "the sensor lies on the block's obstructions on [listed $layers]"
}

# The footprint of the block stays a rectangle without an OVERLAP layer, so the sensor overlaps its outline
# by design. The placement check is reported, not judged.
set placement_status [expr {[catch {check_placement -verbose} message] ? "fails" : "passes"}]
set reasons {}
set category [$chip findMarkerCategory DPL]
if {$category ne "NULL"} {
  foreach kind [$category getMarkerCategories] {
    foreach marker [$kind getMarkers] {
      set sources {}
      foreach source [$marker getSources] {
        lappend sources [$source getName]
      }
      set box [$marker getBBox]
      lappend reasons "[$kind getName] [join $sources ,] at ([microns [$box xMin]] [microns [$box yMin]])\
        ([microns [$box xMax]] [microns [$box yMax]])"
    }
  }
}
note "check_placement $placement_status: [listed $reasons]"

# route the one net
set_thread_count 4
set_routing_layers -signal M2-M7
set routed 0
if {[catch {global_route -verbose} message]} {
  lappend failures "global routing stopped: $message"
} elseif {[catch {detailed_route -output_drc $out/route_drc.rpt -verbose 1} message]} {
  lappend failures "detailed routing stopped: $message"
} else {
  set routed 1
}

# wire shapes as {shape layer {x0 y0 x1 y1}}, a via giving one entry for each of its layers
set wire [$net getWire]
set pieces {}
set lengths [dict create]
set vias {}
if {$wire ne "NULL"} {
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set index 0
  while {[$iterator next $shape]} {
    incr index
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lappend vias [$via getName]
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set rect [$box getBox]
        lappend pieces [list $index [[$box getTechLayer] getName] [list [expr {[$rect xMin] + $via_x}]\
          [expr {[$rect yMin] + $via_y}] [expr {[$rect xMax] + $via_x}] [expr {[$rect yMax] + $via_y}]]]
      }
    } else {
      set layer [[$shape getTechLayer] getName]
      lappend pieces [list $index $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      dict incr lengths $layer [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
}

# the wire must join the port to the sensor pin
set ends [list port [list [list M5 $port_box]] pin [placed_shapes $sensor pin]]
set parent [dict create]
foreach piece $pieces {
  dict set parent [lindex $piece 0] [lindex $piece 0]
}
foreach first $pieces {
  foreach second $pieces {
    if {[lindex $first 1] eq [lindex $second 1] && [touches [lindex $first 2] [lindex $second 2]]} {
      dict set parent [root [lindex $first 0]] [root [lindex $second 0]]
    }
  }
}
set reached [dict create port {} pin {}]
foreach {end shapes} $ends {
  foreach piece $pieces {
    foreach shape $shapes {
      if {[lindex $piece 1] eq [lindex $shape 0] && [touches [lindex $piece 2] [lindex $shape 1]]} {
        dict lappend reached $end [root [lindex $piece 0]]
      }
    }
  }
}
set joined 0
foreach group [dict get $reached port] {
  if {$group in [dict get $reached pin]} {
    set joined 1
  }
}
set used {}
dict for {layer length} $lengths {
  lappend used "$layer [microns $length]"
}
set total 0
foreach length [dict values $lengths] {
  incr total $length
}
note "route: [expr {$joined ? "port joined to the sensor pin" : "port not joined to the sensor pin"}],\
  [microns $total] um of wire ([listed [lsort -dictionary $used]]), [llength $vias] vias ([listed [lsort -unique $vias]])"
if {!$joined} {
  lappend failures "the net does not reach the sensor pin"
}

# no wire over the block's obstructions, nor inside its outline outside the notch
set over {}
set entering {}
foreach piece $pieces {
  lassign $piece index layer rect
  foreach obstruction $block_obstructions {
    if {$layer eq [lindex $obstruction 0] && [overlaps $rect [lindex $obstruction 1]]} {
      lappend over $layer
    }
  }
  if {[overlaps $rect $outline]} {
    lassign $rect x0 y0 x1 y1
    lassign $outline ox0 oy0 ox1 oy1
    set part [list [expr {max($x0, $ox0)}] [expr {max($y0, $oy0)}] [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}]]
    if {![inside $part $notch]} {
      lappend entering $layer
    }
  }
}
set over [lsort -command layer_order [lsort -unique $over]]
set entering [lsort -command layer_order [lsort -unique $entering]]
note "wire over block obstructions: [listed $over]"
note "wire inside the block outside the notch: [listed $entering]"
if {[llength $over]} {
  lappend failures "the wire crosses the block's obstructions on [listed $over]"
}
if {[llength $entering]} {
  lappend failures "the wire enters the block outside the notch"
}

# router violations, from the router's own report
if {[file exists $out/route_drc.rpt]} {
  set report [open $out/route_drc.rpt]
  set text [read $report]
  close $report
  set kinds [dict create]
  foreach {- kind sources} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} $text] {
    dict incr kinds "[string trim $kind] ([string trim $sources])"
  }
  set count [regexp -all -line {^violation type:} $text]
  set listing {}
  dict for {kind number} $kinds {
    lappend listing "$number $kind"
  }
  note "router violations: $count[expr {$count ? ": [join $listing {, }]" : ""}]"
  if {$count} {
    lappend failures "$count router violations"
  }
} elseif {$routed} {
  note "router violations: no report"
  lappend failures "the router wrote no violation report"
}

write_def $out/chip.def

if {[llength $failures]} {
  note "FAIL abstract_trial: [join $failures {; }] (keep-out free, sensor net routed to its pin with no router\
    violation and no wire over the block)"
  close $summary
  exit 1
}
note "PASS abstract_trial: sensor net routed to its pin with [microns $total] um of wire on\
  [listed [lsort -dictionary [dict keys $lengths]]], no router violation, nothing of the block in the keep-out"
close $summary
