# mimo_det hand-off views and their read-back checks, one step (VIEW) a session
source [file join [file dirname [info script]] setup.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {variable default} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $default
}

set view [setting VIEW ""]
set dir [setting VIEWS_DIR [file join $build views]]
set db_path [setting REPORT_DB [file join $build final $design.odb]]
set spef_path [setting REPORT_SPEF [file join $build final $design.spef]]
set lef_path [file join $dir $design.lef]
file mkdir [file join $dir work]
dict set corner_libs typ [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                               $kit/sg13g2_sram/lib/${w_macro}_typ_1p20V_25C.lib \
                               $kit/sg13g2_sram/lib/${r_macro}_typ_1p20V_25C.lib]
set view_corners {slow typ fast}

proc require {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      fail "$path is missing"
    }
  }
}

switch $view {
  lef {
    require [list $db_path]
    read_db $db_path
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]

    # The chip may route over the block only above TopMetal1, so the signal
    # layers are obstructed over the whole outline. These obstructions live
    # only in this session and are never saved.
    set die [$block getDieArea]
    foreach layer $signal_layers {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef $lef_path
  }

  liberty {
    set corner [setting CORNER ""]
    if {$corner ni $view_corners} {
      fail "CORNER=$corner is none of $view_corners"
    }
    require [list $db_path $spef_path $func_sdc {*}[dict get $corner_libs $corner]]

    # One corner a session, or the fast view gets the slow clock-to-output
    set_thread_count 4
    foreach lib [dict get $corner_libs $corner] {
      read_liberty $lib
    }
    read_db $db_path

    # Constraints without the port driver
    # The driver on the clock ports would add its own delay (0.33 ns at the
    # slow corner) to every clock-to-output arc of the model, and the chip
    # times its own driver in front of the pin.
    set source [open $func_sdc]
    set kept {}
    set dropped 0
    foreach line [split [read $source] \n] {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
      } else {
        lappend kept $line
      }
    }
    close $source
    if {!$dropped} {
      fail "$func_sdc has no set_driving_cell line to leave out"
    }
    set view_sdc [file join $dir work ${design}_func_view.sdc]
    set target [open $view_sdc w]
    puts $target [join $kept \n]
    close $target

    # The SPEF is read again after the constraints, because a load set after
    # it is timed wrongly until then.
    set ::clock_tree_built 1
    read_spef $spef_path
    read_sdc $view_sdc
    read_spef $spef_path
    set library [file join $dir ${design}_$corner.lib]
    write_timing_model -library_name ${design}_$corner -cell_name $design $library

    # write_timing_model lists the supply pins as signal inputs, which the RTL
    # doesn't have and the LEF gives as power pins, so they are taken out.
    set file [open $library]
    set text [read $file]
    close $file
    set supplies [regsub -all {\n *pin\("(?:VDD|VSS)"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $text {} text]
    if {$supplies != 2} {
      fail "$library has $supplies plain supply pins where 2 were expected"
    }
    set file [open $library w]
    puts -nonewline $file $text
    close $file
  }

  lef_check {
    require [list $lef_path $db_path]
    read_db $db_path
    set block [ord::get_db_block]
    read_lef $lef_path
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "$lef_path gives no macro $design"
    }
    set misses {}

    # Outline
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      lappend misses "size [$master getWidth] x [$master getHeight] differs from the die"
    }

    # Pins: one for each port, signals on the signal layers, supplies on TopMetal1
    set ports {}
    foreach bterm [$block getBTerms] {
      lappend ports [$bterm getName]
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      lappend pins $name
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
      set allowed [expr {[$mterm getSigType] in {POWER GROUND} ? {TopMetal1} : $signal_layers}]
      if {![llength $layers]} {
        lappend misses "pin $name has no shape"
      }
      foreach layer [lsort -unique $layers] {
        if {$layer ni $allowed} {
          lappend misses "pin $name is on $layer"
        }
      }
    }
    foreach port $ports {
      if {$port ni $pins} {
        lappend misses "port $port has no pin"
      }
    }
    foreach pin $pins {
      if {$pin ni $ports} {
        lappend misses "pin $pin is no port"
      }
    }
    foreach supply {VDD VSS} {
      set mterm [$master findMTerm $supply]
      if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
        lappend misses "$supply is no supply pin"
      }
    }

    # Obstructions over the whole outline on every signal layer
    set covered {}
    foreach box [$master getObstructions] {
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    foreach layer $signal_layers {
      if {$layer ni $covered} {
        lappend misses "$layer is not obstructed over the outline"
      }
    }

    puts [format "abstract %s: %s, %.2f x %.2f um, %d pins" $lef_path $design \
      [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $pins]]
    foreach miss $misses {
      puts "MISS $miss"
    }
    if {[llength $misses]} {
      exit 1
    }
  }

  liberty_check {
    set libraries {}
    foreach corner $view_corners {
      lappend libraries [file join $dir ${design}_$corner.lib]
    }
    require [list $lef_path {*}$libraries]

    # Signal pins of the abstract
    set lef [open $lef_path]
    set pins {}
    set current ""
    foreach line [split [read $lef] \n] {
      if {[regexp {^  PIN (\S+)} $line -> current]} {
        continue
      }
      if {$current ne "" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
        if {$use ni {POWER GROUND}} {
          lappend pins $current
        }
        set current ""
      }
    }
    close $lef
    set pins [lsort $pins]

    # Each corner reads back with the abstract's signal pins. The clock
    # insertion that the model carries must grow from fast to slow, which a
    # view written with several corners loaded does not.
    set misses {}
    set insertion {}
    foreach corner $view_corners library $libraries {
      read_liberty $library
      set cell [get_lib_cells -quiet ${design}_$corner/$design]
      if {$cell eq ""} {
        lappend misses "$library has no cell $design"
        continue
      }
      set names {}
      foreach port [get_lib_pins ${design}_$corner/$design/*] {
        if {![$port is_bus]} {
          lappend names [get_name $port]
        }
      }
      if {[lsort $names] ne $pins} {
        lappend misses "$library pins differ from the abstract's"
      }
      set arcs [llength [$cell timing_arc_sets]]
      if {$arcs == 0} {
        lappend misses "$library has no timing arc"
      }

      set file [open $library]
      set text [read $file]
      close $file
      set clock_pin [string first {pin("clk")} $text]
      if {$clock_pin < 0 || ![regexp -start $clock_pin {timing_type : max_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)} $text -> delay]} {
        lappend misses "$library has no clock tree path"
        continue
      }
      lappend insertion $delay
      puts [format "%-6s %s: %d pins, %d arc sets, clk insertion %.3f ns" $corner $library [llength $names] $arcs $delay]
    }
    if {[llength $insertion] == 3 && !([lindex $insertion 2] < [lindex $insertion 1] && [lindex $insertion 1] < [lindex $insertion 0])} {
      lappend misses "clock insertion $insertion ns does not fall from slow through typ to fast"
    }
    foreach miss $misses {
      puts "MISS $miss"
    }
    if {[llength $misses]} {
      exit 1
    }
  }

  default {
    fail "VIEW=$view is none of lef, liberty, lef_check, liberty_check"
  }
}
