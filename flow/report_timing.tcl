# setup and hold by corner, clock skew and latency, and the threshold mix of a saved stage
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${suffix}_nldm_*.lib*]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(ROUTED)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
foreach corner {slow fast} {
  puts [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -corner fast

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> vt] && ![string match TAPCELL* $master] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    dict incr counts $vt
    dict incr counts total
  }
}
puts [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" [dict get $counts total] \
  [expr {100.0 * [dict getdef $counts L 0] / [dict get $counts total]}] \
  [expr {100.0 * [dict getdef $counts R 0] / [dict get $counts total]}] \
  [expr {100.0 * [dict getdef $counts SL 0] / [dict get $counts total]}]]
