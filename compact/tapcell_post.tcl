# Between the statistics memory's halo and the keep-out the rows are 0.81 um long. They hold nothing but their
# taps, and the supply grid fed them through M9 straps of 0.136 um that stood within spacing of the keep-out's
# M9 obstruction, so rows shorter than 2 um are removed with their taps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shortest [expr {round(2.0 * $dbu)}]

set removed_rows 0
set removed_cells 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] >= $shortest} {
    continue
  }
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin]
        && [$cell yMax] <= [$box yMax]} {
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }
  odb::dbRow_destroy $row
  incr removed_rows
}
puts "short rows: $removed_rows rows shorter than 2 um removed with $removed_cells cells"
