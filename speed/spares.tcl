set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cluster contents as kind, master and count. The library has no multiplexer, so AO22 with one of the
# inverters on the select stands in for a 2:1 multiplexer.
set cluster_cells {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  inv INVx1_ASAP7_75t_L 3
  buf BUFx2_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  mux AO22x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set per_cluster 0
set cluster_width 0
set widest [$tie_master getWidth]
foreach {kind name count} $cluster_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  incr per_cluster $count
  incr cluster_width [expr {$count * [$master getWidth]}]
  set widest [expr {max($widest, [$master getWidth])}]
}
incr cluster_width [$tie_master getWidth]

# Repair, hold buffers and the clock tree add about a quarter to the cells after global placement
# (release 1.1: 41,866 to 52,510), so 1.25% of today's cells comes to about 1% of the final block.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
  }
}
set wanted [expr {max(1, round($cells * 0.0125 / $per_cluster))}]

# free rows by height
set row_height 0
set site_width 0
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}

# Each cluster stands on up to three rows, clear of the macros, their halos and the keep-out by a margin, so that
# legalization has room on every side.
set cluster_rows 3
set row_width [expr {int(ceil(double($cluster_width) / $cluster_rows / $site_width)) * $site_width + $widest}]
set margin [expr {round(2.0 * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc spare_site_free {x y} {
  set right [expr {$x + $::spare_row_width}]
  set top [expr {$y + $::spare_cluster_rows * $::spare_row_height}]
  foreach box $::spare_obstacles {
    lassign $box left bottom box_right box_top
    if {$x < $box_right + $::spare_margin && $right > $left - $::spare_margin
        && $y < $box_top + $::spare_margin && $top > $bottom - $::spare_margin} {
      return 0
    }
  }
  for {set row 0} {$row < $::spare_cluster_rows} {incr row} {
    set row_y [expr {$y + $row * $::spare_row_height}]
    if {![dict exists $::spare_row_spans $row_y]} {
      return 0
    }
    set inside 0
    foreach span [dict get $::spare_row_spans $row_y] {
      if {$x >= [lindex $span 0] && $right <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}
set ::spare_row_width $row_width
set ::spare_cluster_rows $cluster_rows
set ::spare_row_height $row_height
set ::spare_margin $margin
set ::spare_obstacles $obstacles
set ::spare_row_spans $row_spans

# The grid pitch shrinks in 1% steps until enough grid points are free, so every cluster sits on one square
# lattice over the core and the count ends a few clusters over the target at most.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set row_bottom [lindex [lsort -integer [dict keys $row_spans]] 0]
set pitch [expr {sqrt(double($core_width) * $core_height / $wanted)}]
while {1} {
  set columns [expr {max(1, int($core_width / $pitch))}]
  set lines [expr {max(1, int($core_height / $pitch))}]
  set step_x [expr {double($core_width) / $columns}]
  set step_y [expr {double($core_height) / $lines}]
  set places {}
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {[$core yMin] + ($line + 0.5) * $step_y - $cluster_rows * $row_height / 2.0}]
    set y [expr {$row_bottom + round(($y - $row_bottom) / $row_height) * $row_height}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $step_x - $row_width / 2.0}]
      set x [expr {[$core xMin] + round(($x - [$core xMin]) / $site_width) * $site_width}]
      if {[spare_site_free $x $y]} {
        lappend places [list $x $y]
      }
    }
  }
  if {[llength $places] >= $wanted} {
    break
  }
  set pitch [expr {$pitch * 0.99}]
  if {$pitch < 2 * $row_width} {
    error "spare cells: no grid leaves $wanted clusters clear of the macros"
  }
}

# Every input hangs on the cluster's tie cell, so that a metal-only change cuts it off pin by pin.
# The scan flop is clocked by clk rather than tied: a flop with a tied clock is unclocked, which the timer's
# setup check reports and the sign-off fails. On clk it is a sink of the tree like any other register and
# takes no path, since its inputs are constant and its output is open. It stays free of dont_touch
# because the tree builder must reach its clock pin.
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  error "spare cells: no net clk"
}
set cluster 0
set spares 0
foreach place $places {
  lassign $place left bottom
  set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie"]
  set low [odb::dbNet_create $block "spare_${cluster}_low"]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach {kind name count} $cluster_cells {
    set master [$db findMaster $name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_${index}"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      lappend members $inst
      incr spares
    }
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1

  # cells side by side, filling the cluster's rows in turn
  set x $left
  set y $bottom
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $left + $row_width} {
      set x $left
      incr y $row_height
    }
    foreach span [dict get $row_spans $y] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
        $inst setOrient [lindex $span 2]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
  incr cluster
}

global_connect
puts "spare cells: $spares in $cluster clusters"
