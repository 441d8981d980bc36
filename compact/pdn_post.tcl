# Where a strap that the grid adds in a memory channel starts inside an M8 strap, the mesh's via there covers
# only part of the M8 strap, and its cuts miss the via stack's own V8 cuts by a few nanometres, which the
# router and the rule deck count as cut shorts. The stack joins the two straps already, so such a via of the
# mesh is removed.
set block [ord::get_db_block]

proc cut_boxes {sbox} {
  set boxes {}
  foreach shape [$sbox getViaBoxes] {
    if {[[$shape getTechLayer] getType] eq "CUT"} {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc cuts_clash {first second} {
  foreach a $first {
    lassign $a layer_a ax0 ay0 ax1 ay1
    foreach b $second {
      lassign $b layer_b bx0 by0 bx1 by1
      if {$layer_a eq $layer_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1
          && !($ax0 == $bx0 && $ay0 == $by0 && $ax1 == $bx1 && $ay1 == $by1)} {
        return 1
      }
    }
  }
  return 0
}

set dbu [$block getDbUnitsPerMicron]
set bucket [expr {2 * $dbu}]
set removed 0
foreach net_name {VDD VSS} {
  # vias by the 2 um squares that they touch, on V8 alone, so that only neighbours are compared
  set vias {}
  set squares {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M8"} {
        continue
      }
      set index [llength $vias]
      lappend vias [list $sbox [cut_boxes $sbox]]
      for {set x [expr {[$sbox xMin] / $bucket}]} {$x <= [$sbox xMax] / $bucket} {incr x} {
        for {set y [expr {[$sbox yMin] / $bucket}]} {$y <= [$sbox yMax] / $bucket} {incr y} {
          dict lappend squares "$x,$y" $index
        }
      }
    }
  }
  set doomed {}
  dict for {square members} $squares {
    foreach i $members {
      lassign [lindex $vias $i] first first_cuts
      foreach j $members {
        if {$j <= $i} {
          continue
        }
        lassign [lindex $vias $j] second second_cuts
        if {[cuts_clash $first_cuts $second_cuts]} {
          # the mesh's via has more rows of cuts than the stack's
          dict set doomed [expr {[llength $first_cuts] > [llength $second_cuts] ? $i : $j}] 1
        }
      }
    }
  }
  foreach index [dict keys $doomed] {
    set sbox [lindex $vias $index 0]
    puts [format "supply vias: removed a via of %s at (%.3f, %.3f) whose cuts clash with a via stack's" \
      $net_name [expr {double([$sbox xMin]) / $dbu}] [expr {double([$sbox yMin]) / $dbu}]]
    odb::dbSBox_destroy $sbox
    incr removed
  }
}
puts "supply vias: $removed removed"
