set views $::env(VIEWS)
set design $::env(DESIGN)
set part $::env(PART)
set listing [open $::env(LISTING) w]
set platform $::env(PLATFORM_DIR)
set macros {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32}

proc microns {value} {
  format %.3f [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc list_box {kind view name box} {
  puts $::listing "$kind $view $name [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]]\
    [microns [$box xMax]] [microns [$box yMax]]"
}

proc list_ports {view} {
  foreach port [get_ports *] {
    puts $::listing "port $view [get_full_name $port] [get_property $port direction]"
  }
}

proc read_kit_lef {} {
  set lef_dir $::platform/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macros {
    read_lef $lef_dir/$macro.lef
  }
}

proc read_slow_liberty {} {
  set lib_dir $::platform/lib/NLDM
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {L R SL} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_${date}.lib*]
    }
  }
  foreach macro $::macros {
    read_liberty $lib_dir/$macro.lib
  }
}

proc read_netlist {} {
  read_kit_lef
  read_slow_liberty
  read_verilog $::views/$::design.v
  link_design $::design
}

switch -glob $part {
  layout {
    # the DEF, as the layout tool places the block
    read_kit_lef
    read_def $views/$design.def
    set block [ord::get_db_block]
    set die [$block getDieArea]
    puts $listing "outline def [microns [$die dx]] [microns [$die dy]]"
    puts $listing "origin def [microns [$die xMin]] [microns [$die yMin]]"
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set use [$bterm getSigType]
      if {$use in {POWER GROUND}} {
        puts $listing "supply def $name $use"
      } else {
        puts $listing "port def $name [string tolower [$bterm getIoType]]"
      }
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          list_box shape def $name $box
        }
      }
    }
    foreach obstruction [$block getObstructions] {
      list_box obstruction def - [$obstruction getBBox]
    }

    # the abstract, as a master for the chip
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "$views/$design.lef has no macro $design"
    }
    puts $listing "outline lef [microns [$master getWidth]] [microns [$master getHeight]]"
    foreach terminal [$master getMTerms] {
      set name [$terminal getName]
      set use [$terminal getSigType]
      if {$use in {POWER GROUND}} {
        puts $listing "supply lef $name $use"
      } else {
        puts $listing "port lef $name [string tolower [$terminal getIoType]]"
      }
      foreach pin [$terminal getMPins] {
        foreach box [$pin getGeometry] {
          list_box shape lef $name $box
        }
      }
    }
    foreach box [$master getObstructions] {
      list_box obstruction lef - $box
    }
  }

  *_slow -
  *_fast {
    # the timing model of one mode and corner, as the chip's timer takes it
    read_liberty $views/${design}_$part.lib
    if {[get_libs -quiet ${design}_$part] eq ""} {
      error "${design}_$part.lib holds no library ${design}_$part"
    }
    set cell [get_lib_cells -quiet ${design}_$part/$design]
    if {$cell eq ""} {
      error "library ${design}_$part has no cell $design"
    }
    foreach pin [get_lib_pins -of_objects $cell] {
      puts $listing "port liberty_$part [get_name $pin] [get_property $pin direction]"
    }
  }

  netlist {
    # the netlist linked to the kit's cells, and each extraction on it
    read_netlist
    list_ports netlist
    foreach corner {slow fast} {
      read_spef $views/${design}_$corner.spef
      with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
      puts $annotation
      # an output left open, or one whose net has no load, has no wire to extract
      foreach {line driver} [regexp -all -inline -line {^ (\S+)$} $annotation] {
        set net [get_nets -of_objects [get_pins $driver]]
        if {$net ne "NULL" && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
          puts $listing "unannotated spef_$corner $driver"
        }
      }
    }
  }

  default {
    # the constraints of one mode on the linked netlist
    read_netlist
    read_spef $views/${design}_slow.spef
    read_sdc $views/$part.sdc
    foreach clock [all_clocks] {
      puts $listing "clock $part [get_name $clock] [get_property $clock period]"
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
}

close $listing
