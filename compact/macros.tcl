source [file join [file dirname [info script]] arrangement.tcl]
source [file join [file dirname [info script]] macro_rules.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memories by role, each in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set roles [dict create \
  context [macros_of fakeram_256x128] \
  line_buffer [macros_of fakeregfile_128x64] \
  tracker [macros_of fakeram7_256x32] \
  statistics [macros_of fakeram_256x64]]
if {[llength [dict get $roles context]] != 4 || [llength [dict get $roles line_buffer]] != 4 ||
    [llength [dict get $roles tracker]] != 1 || [llength [dict get $roles statistics]] != 1} {
  error "macros: expected 4 context, 4 line buffer, 1 tracker and 1 statistics memory"
}

foreach place [compact_arrangement] {
  lassign $place role index orient left bottom
  place_macro -macro_name [lindex [dict get $roles $role] $index] -location [list $left $bottom] -orientation $orient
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

# The line buffers' M4 obstruction stops 0.1 um short of their pin edge. The router put vias to M5 over that
# strip, and the M4 patches that they needed fell within spacing of the obstruction (70 faults at line buffer 0
# in the first route), while the other memories' obstructions cover their pins and routed clean. M5 over the
# strip is therefore blocked, so that every pin is entered from beside the memory.
set pin_strip [expr {round(0.1 * $dbu)}]
foreach name [dict get $roles line_buffer] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set strip_left [expr {[$box xMax] - $pin_strip}]
  } else {
    set strip_left [$box xMin]
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] $strip_left [$box yMin] \
    [expr {$strip_left + $pin_strip}] [$box yMax]
}

set faults [compact_macro_faults]
foreach fault $faults {
  puts "macro rule: $fault"
}
if {[llength $faults]} {
  error "macros: [llength $faults] placements break the memories' rules"
}
