# the memories' rules on a saved database
read_db $::env(DB)
source [file join [file dirname [info script]] macro_rules.tcl]
set faults [compact_macro_faults]
foreach fault $faults {
  puts "FAIL $fault"
}
puts "macro rules: [llength $faults] faults"
exit [expr {[llength $faults] ? 1 : 0}]
