source [file join [file dirname [info script]] scan_stitch.tcl]

# Every signal port meets exactly one buffer. buffer_ports leaves some out, and the scan ports were
# connected after it ran, so the missing buffers are added here, beside their pins.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  set first_master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [string match BUF* [$first_master getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
  set inner [odb::dbNet_create $block "port_buffer_net_$added"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
puts "port buffers: $added added"

# Timing repair may take out a port's buffer to gain a few picoseconds, which leaves the port on logic
# inside the block, so every port buffer is kept from here on.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port buffers: $kept kept"

# the cells added above join the supply nets
global_connect
