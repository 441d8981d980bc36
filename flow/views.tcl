# One mode and corner a session: with both corners loaded, the fast timing view took the slow clock-to-output.
set corner $::env(CORNER)
set mode $::env(MODE)
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {L R SL} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_${date}.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(DB)

# extraction, once a corner in the func session
set views $::env(VIEWS)
set design $::env(DESIGN)
set spef $views/${design}_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  puts "the extraction rules hold one process corner, so the $corner parasitics are those of the other corner"
}
read_spef $spef

# timing model of the built tree, from constraints without input drivers, which the model would add to every arc
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency -digits 1
write_timing_model -library_name ${design}_${mode}_$corner $views/${design}_${mode}_$corner.lib

if {$mode eq "func" && $corner eq "slow"} {
  # abstract
  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The bloated abstract obstructs the whole outline on every layer, keep-out included. The keep-out belongs to
  # the chip, so each layer's outline rectangle is replaced by the rectangles around the keep-out.
  set block [ord::get_db_block]
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL"} {
      continue
    }
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$keepout ne {} && $keepout ne $corners} {
      error "the routing blockages differ ($keepout, $corners), so the keep-out is not one rectangle"
    }
    set keepout $corners
  }
  if {$keepout eq {}} {
    error "the layout holds no routing blockage of the keep-out"
  }
  lassign $keepout keep_left keep_bottom keep_right keep_top
  set width [$die xMax]
  set height [$die yMax]
  set around {}
  foreach {left bottom right top} [list 0 0 $width $keep_bottom  0 $keep_top $width $height \
                                     0 $keep_bottom $keep_left $keep_top  $keep_right $keep_bottom $width $keep_top] {
    if {$right > $left && $top > $bottom} {
      set rectangle {}
      foreach value [list $left $bottom $right $top] {
        lappend rectangle [format %.3f [expr {double($value) / $units}]]
      }
      lappend around "     RECT  [join $rectangle] ;"
    }
  }

  set outline_rect [format {^\s*RECT\s+0\s+0\s+%s\s+%s\s*;$} \
    [regsub {\.?0+$} [format %.3f [expr {double($width) / $units}]] ""] \
    [regsub {\.?0+$} [format %.3f [expr {double($height) / $units}]] ""]]
  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set notched {}
  set in_obstructions 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*RECT\s} $line]} {
      if {![regexp $outline_rect $line]} {
        error "the abstract obstructs a part of the block ($line), where the whole outline was expected"
      }
      lappend notched {*}$around
      incr replaced
      continue
    }
    lappend notched $line
  }
  if {$replaced == 0} {
    error "the abstract holds no obstruction to notch"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $notched \n]
  close $handle
  puts "abstract: $replaced layers obstructed around the keep-out [lmap value $keepout {expr {double($value) / $units}}]"
}
