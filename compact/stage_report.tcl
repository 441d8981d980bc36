# Timing of a saved stage before the clock tree, by class: at the slow corner the speed grade's report (setup,
# thresholds, endpoint classes near failing) and then the paths out of and into each kind of memory, which
# hold the swap between the context memories and the line buffers; at the fast corner the hold classes.
if {$::env(CORNER) eq "slow"} {
  source [file join [file dirname [info script]] .. speed placement_report.tcl]
} else {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {L R SL} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_FF_nldm_*.lib*]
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
}

# a path's end named by its register or memory pin group, with bus indices and the pin taken off
proc path_class {pin} {
  regsub {\$_[^/]*} $pin {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {/[A-Z]+$} $name {} name
  return $name
}

# worst slack of each class of paths from or to the given pins, the class taken at the other end
proc class_table {title direction pins delay} {
  set classes {}
  set option [expr {$direction eq "from" ? "-from" : "-to"}]
  foreach path [find_timing_paths -path_delay $delay $option $pins -group_path_count 100000 -endpoint_path_count 1] {
    set far [expr {$direction eq "from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    set name [path_class [get_full_name $far]]
    set slack [get_property $path slack]
    if {![dict exists $classes $name]} {
      dict set classes $name [list $slack 0]
    }
    lassign [dict get $classes $name] worst count
    dict set classes $name [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
  }
  set rows {}
  dict for {name entry} $classes {
    lappend rows [list $name {*}$entry]
  }
  set rows [lsort -real -index 1 $rows]
  puts "memory paths $title: [llength $rows] classes"
  foreach row [lrange $rows 0 5] {
    puts [format "  %-58s worst %8.1f ps  paths %d" {*}$row]
  }
}

set groups {
  context fakeram_256x128
  line_buffer fakeregfile_128x64
  tracker fakeram7_256x32
  statistics fakeram_256x64
}
set delay [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
if {$delay eq "min"} {
  puts [format "fast hold wns %.1f tns %.1f" [worst_slack -min] [total_negative_slack -min]]
  set classes {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 20] {
    set name [path_class [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $classes $name] || $slack < [lindex [dict get $classes $name] 0]} {
      dict set classes $name [list $slack]
    }
  }
  puts "hold classes within 20 ps at the fast corner: [dict size $classes]"
  set rows {}
  dict for {name entry} $classes {
    lappend rows [list $name {*}$entry]
  }
  foreach row [lrange [lsort -real -index 1 $rows] 0 9] {
    puts [format "class %-60s worst %8.1f ps" {*}$row]
  }
}
foreach {group master} $groups {
  set outputs {}
  set inputs {}
  foreach inst [get_cells -hierarchical * -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $inst] {
      set port [get_property $pin lib_pin_name]
      if {[regexp {clk} $port]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } else {
        lappend inputs $pin
      }
    }
  }
  class_table "out of $group ($delay)" from $outputs $delay
  class_table "into $group ($delay)" to $inputs $delay
}
