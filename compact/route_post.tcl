# The blockages over the line buffers' pin edges served the router alone, so they leave the layout once it is
# routed, and only the keep-out's, at the die's north-east corner, stays.
set block [ord::get_db_block]
set die [$block getDieArea]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "routing blockages: $removed over the line buffers' pin edges removed"
