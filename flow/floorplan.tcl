# die and core from the synthesized netlist: cells and macros over the core at the starting utilization,
# with the die FLOORPLAN_ASPECT times wider than tall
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

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The die, not the core, has the aspect a, so with the margin m the core is a*h + 2m(a-1) wide.
# The core's lower edge is on the row grid and its top on the grid of the macros' M4 pins (0.048 um), so
# that the north macros sit flush with it: the lower margin is a whole number of rows that brings the top
# to a multiple of 2.16 um. The core width then gives the utilization, and the side margins the aspect.
set margin $::env(FLOORPLAN_MARGIN)
set extra [expr {($aspect - 1.0) * 2.0 * $margin}]
set core_height [expr {(-$extra + sqrt($extra * $extra + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set rows [expr {round($core_height / $row_height)}]
set rows_per_grid [expr {round(2.16 / $row_height)}]
set margin_rows [expr {round($margin / $row_height)}]
while {($margin_rows + $rows) % $rows_per_grid != 0} {
  incr margin_rows
}
set core_height [expr {$rows * $row_height}]
set margin_y [expr {$margin_rows * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set margin_x [expr {floor(($aspect * $die_height - $core_width) / 2.0 / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.2f%%, die aspect %.4f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$die_width / $die_height}]]

set figures [open $::env(REPORTS_DIR)/floorplan_figures.txt w]
puts $figures [format "cell_area_um2 %.3f\nmacro_area_um2 %.3f\ncore_width_um %.3f\ncore_height_um %.3f\ndie_width_um %.3f\ndie_height_um %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
close $figures
