# every DFFHQN is replaced by the LVT SDFH of the same drive, under the same name, with its scan enable on
# scan_en; the scan inputs are joined when the chains are stitched after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_L]
  }
}

foreach flop $flops {
  lassign $flop inst scan_name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops replaced by scan flops"
