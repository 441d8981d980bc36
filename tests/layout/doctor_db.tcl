read_db $::env(DB)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# fixed macros refuse to move or turn, so each is released for the change and fixed again
proc change_macro {inst command args} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst $command {*}$args
  $inst setPlacementStatus $status
}

switch $::env(FAULT) {
  macro_overlap {
    set first [lindex $macros 0]
    change_macro [lindex $macros 1] setLocation {*}[$first getLocation]
  }
  macro_turned {
    change_macro [lindex $macros 0] setOrient R90
  }
  supply_pin {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        break
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
  }
  floating_strap {
    # an M5 piece of VDD in the middle of the core, which no via joins to the grid
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    set layer [[[ord::get_db] getTech] findLayer M5]
    set core [$block getCoreArea]
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    odb::dbSBox_create $swire $layer $x $y [expr {$x + 2000}] [expr {$y + 24}] STRIPE
  }
  macro_moved {
    # the memory named MACRO moved by MOVE_X and MOVE_Y um
    set inst [$block findInst $::env(MACRO)]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    change_macro $inst setLocation [expr {$x + round($::env(MOVE_X) * $dbu)}] [expr {$y + round($::env(MOVE_Y) * $dbu)}]
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(DOCTORED)
