# setup and hold of a saved stage at the slow corner, the threshold mix, and the worst setup slack of each
# endpoint class within one period cut
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(ROUTED)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts [format "slow setup wns %.1f tns %.1f hold wns %.1f" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr counts $vt
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total [expr {100.0 * [dict get $counts L] / $total}] \
  [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts SL] / $total}]]

set cut [expr {[info exists ::env(PERIOD_CUT_PS)] ? $::env(PERIOD_CUT_PS) : 76}]
set classes {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $cut] {
  set pin [get_full_name [get_property $path endpoint]]
  regsub {\$_[^/]*} $pin {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {/[A-Z]+$} $name {} name
  set slack [get_property $path slack]
  if {![dict exists $classes $name] || $slack < [lindex [dict get $classes $name] 0]} {
    dict set classes $name [list $slack [expr {[dict exists $classes $name] ? [lindex [dict get $classes $name] 1] + 1 : 1}]]
  } else {
    dict set classes $name [list [lindex [dict get $classes $name] 0] [expr {[lindex [dict get $classes $name] 1] + 1}]]
  }
}
set rows {}
dict for {name entry} $classes {
  lappend rows [list $name {*}$entry]
}
puts "endpoint classes within $cut ps of failing at the slow corner: [llength $rows]"
foreach row [lsort -real -index 1 $rows] {
  puts [format "class %-60s worst %8.1f ps  endpoints %d" {*}$row]
}
