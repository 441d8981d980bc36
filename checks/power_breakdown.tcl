# the power check's own session, so that the totals are its totals
set_thread_count $::env(THREADS)
source [file join [file dirname [file normalize [info script]]] power.tcl]

# every instance, memories and physical cells included
report_power -instances [get_cells *] -digits 6 -format json > $::env(INSTANCE_POWER)
puts "instances [llength [get_cells *]]"
