# Checks on the design after global placement: constraints that match nothing or leave endpoints free,
# macros placed illegally, supplies not connected. The grid is checked on the floorplan, where every
# cell on it (taps) is legal; globally placed cells do not sit on their rails yet.
foreach file $::env(SLOW_LIBS) {
  read_liberty $file
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set failures {}

if {$::env(CHECKS) eq "grid"} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "grid checks on the floorplan: [llength $failures] failures"
  exit [expr {[llength $failures] ? 1 : 0}]
}

# every line of the constraints must find its objects
with_output_to_variable output { read_sdc $::env(FLOW_SDC) }
foreach line [split $output \n] {
  if {[regexp {not found|matched nothing|no objects|STA-03[0-9][0-9]} $line]} {
    lappend failures "constraints: $line"
  }
}

# no unconstrained endpoint, clockless register or loop
with_output_to_variable output { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
foreach line [split $output \n] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# macros inside the core, on no other macro, in a legal orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro [$inst getName] has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
}
foreach inst $macros {
  foreach other $macros {
    if {[$inst getName] < [$other getName]} {
      set a [$inst getBBox]
      set b [$other getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach failure [lrange $failures 0 40] {
  puts "FAIL $failure"
}
puts "flow checks after global placement: [llength $failures] failures"
exit [expr {[llength $failures] ? 1 : 0}]
