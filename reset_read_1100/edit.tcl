foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(START_DEF)
set block [ord::get_db_block]

proc outputs {iterms} {
  return [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}

proc driver {net} {
  return [lindex [outputs [$net getITerms]] 0]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The cell pin or port behind a net, through buffers and inverters, and whether the net is its complement.
proc source {net} {
  set inverted 0
  while {[set iterm [driver $net]] ne ""} {
    set inst [$iterm getInst]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[[$inst getMaster] isSequential] || [llength $inputs] != 1} {
      return [list "[$inst getName]/[[$iterm getMTerm] getName]" $inverted $iterm]
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  set ports [$net getBTerms]
  if {[llength $ports] != 1} {
    error "[$net getName] has neither a driver nor one port"
  }
  return [list "port [[lindex $ports 0] getName]" $inverted ""]
}

# acknowledge_gate's enable and the AO221 that drives it alone
set gate [$block findInst "registers.acknowledge_gate.gate"]
if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
  error "no clock gate registers.acknowledge_gate.gate in the start layout"
}
set enable [[$gate findITerm ENA] getNet]
set output [driver $enable]
if {$output eq "" || [llength [$enable getITerms]] != 2 || [llength [$enable getBTerms]] != 0} {
  error "acknowledge_gate's enable [$enable getName] is not one cell's output into the gate alone"
}
set cell [$output getInst]
set cell_name [$cell getName]
if {![string match AO221* [[$cell getMaster] getName]]} {
  error "acknowledge_gate's enable is driven by [[$cell getMaster] getName] $cell_name, not an AO221"
}

# A1 and A2 must both carry the retimed core reset, high while the core is in reset: the complement of the register
# that samples the port rst_n
set reset [[$cell findITerm A1] getNet]
if {[[$cell findITerm A2] getNet] ne $reset} {
  error "$cell_name has A1 on [$reset getName] and A2 on [[[$cell findITerm A2] getNet] getName]"
}
lassign [source $reset] register inverted flop_pin
if {$flop_pin eq "" || ![[[$flop_pin getInst] getMaster] isSequential]} {
  error "A1 of $cell_name comes from $register, not a register"
}
lassign [source [[[$flop_pin getInst] findITerm D] getNet]] sampled
if {$sampled ne "port rst_n"} {
  error "the register $register behind A1 of $cell_name samples $sampled, not the core reset"
}
if {([[$flop_pin getMTerm] getName] eq "QN") == $inverted} {
  error "A1 of $cell_name is the retimed core reset itself, not its complement"
}
puts "reset read: $cell_name ([[$cell getMaster] getName]) drives the enable of registers.acknowledge_gate.gate,\
  A1 and A2 on [$reset getName] from $register"

# The flow gives every constant load its own tie cell, so the tie-low net taken is the one with the pin nearest to
# the moved input.
set moved [$cell findITerm A2]
lassign [centre $moved] x y
set nearest ""
set count 0
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  incr count
  set low [[lindex [outputs [$inst getITerms]] 0] getNet]
  foreach iterm [$low getITerms] {
    lassign [centre $iterm] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $iterm
      set best $distance
    }
  }
}
if {$nearest eq ""} {
  error "no tie-low cell in the start layout"
}
set tie [$nearest getNet]
puts [format "reset read: %d tie-low cells, nearest pin %s/%s of %s at %.2f um" $count [[$nearest getInst] getName] \
  [[$nearest getMTerm] getName] [$tie getName] [expr {double($best) / [$block getDefUnits]}]]

# the reset term goes when A2 is low
$moved disconnect
$moved connect $tie
puts "reset read: $cell_name/A2 [$reset getName] -> [$tie getName]"
puts "reset read: 1 pin change, 0 nets added"

set channel [open $::env(CHANGES) w]
puts $channel "leave [$reset getName] $cell_name A2"
puts $channel "join [$tie getName] $cell_name A2"
close $channel
write_def $::env(EDITED_DEF)
write_verilog $::env(EDITED_NETLIST)
