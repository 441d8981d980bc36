read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CUT_DEF)
set block [ord::get_db_block]
set_thread_count $::env(LAYOUT_THREADS)

proc iterm_named {name} {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no cell $inst_name"
  }
  return [$inst findITerm $pin]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# pins that join an existing net, and nets that the edit made
set joining {}
set new_nets {}
set channel [open $::env(CHANGES)]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line change net inst_name pin
  if {$change eq "join"} {
    dict lappend joining $net "$inst_name/$pin"
  } elseif {$change eq "new"} {
    dict set new_nets $net 1
  }
}
close $channel

proc hold {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  set count 0
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# A net that gains a pin keeps its wiring as fixed metal of its own, and is routed in this scratch layout only from
# the new pin to the nearest pin that it already reaches, with its other pins set aside. Its wiring is then the old
# tree and the new branch, joined where the branch meets that pin.
set targets {}
set aside {}
dict for {name pins} $joining {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "$name gains a pin but has no wiring to keep"
  }
  set new_iterms [lmap pin $pins {iterm_named $pin}]
  set x 0
  set y 0
  foreach iterm $new_iterms {
    lassign [centre $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $new_iterms]}]
  set y [expr {$y / [llength $new_iterms]}]
  set nearest ""
  set best 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_iterms $iterm] >= 0} {
      continue
    }
    lassign [centre $iterm] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $iterm
      set best $distance
    }
  }
  set shapes [hold $net]
  foreach iterm [$net getITerms] {
    if {$iterm ne $nearest && [lsearch -exact $new_iterms $iterm] < 0} {
      set box [$iterm getBBox]
      dict lappend aside $name [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $iterm disconnect
    }
  }
  puts "reset read: $name keeps $shapes shapes, branch from [join $pins {, }] to\
    [[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
  dict set targets $name 1
}

# every other net is held as special wiring with exactly its shapes, so that the router neither rips it up nor
# moves it
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $targets [$net getName]]} {
    continue
  }
  if {[dict exists $new_nets [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      error "[$net getName] is new but has wiring"
    }
    continue
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  incr shapes [hold $net]
  $net setSpecial
  incr held
}
puts "reset read: $held nets held with $shapes shapes,\
  [dict size $targets] branches and [dict size $new_nets] new nets to route"

set_global_routing_layer_adjustment $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) 0.25
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ROUTE_DRC) -verbose 1

# The pins set aside still touch their net's kept wiring in this scratch layout, so the router reports a short or
# an end-of-line keep-out between the two, and a minimum area where a kept via stands on such a pin, its enclosure
# reaching past the pin. Those meet again in the real layout and are counted apart; every other violation counts.
proc set_aside {net box} {
  if {![dict exists $::aside $net]} {
    return ""
  }
  lassign $box x1 y1 x2 y2
  foreach pin [dict get $::aside $net] {
    lassign $pin name px1 py1 px2 py2
    if {$x1 <= $px2 && $x2 >= $px1 && $y1 <= $py2 && $y2 >= $py1} {
      return $name
    }
  }
  return ""
}

set violations 0
set artefacts 0
if {[file exists $::env(ROUTE_DRC)]} {
  set channel [open $::env(ROUTE_DRC)]
  set report [read $channel]
  close $channel
  set scale [$block getDefUnits]
  set blocks [regexp -all -inline {violation type: [^\n]*\n\s*srcs:[^\n]*\n\s*bbox[^\n]*} $report]
  if {[llength $blocks] != [regexp -all -line {^\s*violation type} $report]} {
    error "unparsed violation in $::env(ROUTE_DRC)"
  }
  foreach text $blocks {
    if {![regexp {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} \
        $text -> type sources x1 y1 x2 y2]} {
      error "unparsed violation '$text'"
    }
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}]
    set nets [regexp -all -inline {net:\S+} $sources]
    set iterms [regexp -all -inline {iterm:\S+} $sources]
    set artefact 0
    if {[llength $nets] == 1} {
      set net [string range [lindex $nets 0] 4 end]
      if {$type in {Short Lef58EolKeepOut} && [llength $iterms] == 1 && [dict exists $aside $net]} {
        set pin [string range [lindex $iterms 0] 6 end]
        foreach entry [dict get $aside $net] {
          if {[lindex $entry 0] eq $pin} {
            set artefact 1
          }
        }
      } elseif {$type eq "Min Area" && [llength $iterms] == 0 && [set_aside $net $box] ne ""} {
        set artefact 1
      }
    }
    if {$artefact} {
      incr artefacts
    } else {
      incr violations
      puts "reset read: violation $type of $sources at $x1 $y1"
    }
  }
}
puts "reset read: $artefacts violations between a kept wire and a pin set aside from its net"
puts "reset read: router left $violations violations"
write_def $::env(ROUTED_DEF)
