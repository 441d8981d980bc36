# die area and utilization of the fixed die, from the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die_area [expr {$die_width * $die_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %s arrangement, core %d rows, %.3f x %.3f um, die %.3f x %.3f um" \
  $::env(COMPACT_ARRANGEMENT) [expr {round($core_height / 0.27)}] $core_width $core_height $die_width $die_height]
puts [format "floorplan: die area %.1f um2, aspect %.4f, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $die_area [expr {$die_width / $die_height}] $cell_area $macro_area [expr {100.0 * $utilization}]]

set figures [open $::env(REPORTS_DIR)/floorplan_figures.txt w]
puts $figures [format "die_area_um2 %.3f\nutilization_pct %.2f\ncell_area_um2 %.3f\nmacro_area_um2 %.3f" \
  $die_area [expr {100.0 * $utilization}] $cell_area $macro_area]
puts $figures [format "core_width_um %.3f\ncore_height_um %.3f\ndie_width_um %.3f\ndie_height_um %.3f" \
  $core_width $core_height $die_width $die_height]
close $figures
