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

proc require {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      fail "$path is missing"
    }
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc finish {misses} {
  foreach miss [lrange $misses 0 49] {
    puts "MISS $miss"
  }
  if {[llength $misses] > 50} {
    puts "MISS and [expr {[llength $misses] - 50}] more"
  }
  exit [expr {[llength $misses] > 0}]
}

set view [setting VIEW ""]
set dir [setting VIEWS_DIR [file join $build views]]
set work [file join $dir work]
set db_path [setting REPORT_DB [file join $build final $design.odb]]
set lef_path [file join $dir $design.lef]
set netlist_path [file join $dir $design.v]
set physical_path [file join $dir ${design}_physical.v]
set counts_path [file join $work netlist_counts.txt]
set ports_path [file join $work ports.txt]
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
file mkdir $work
dict set corner_libs typ [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                               $kit/sg13g2_sram/lib/${w_macro}_typ_1p20V_25C.lib \
                               $kit/sg13g2_sram/lib/${r_macro}_typ_1p20V_25C.lib]
set view_corners {slow typ fast}
set modes {func shift}

proc view_corner {} {
  set corner [setting CORNER ""]
  if {$corner ni $::view_corners} {
    fail "CORNER=$corner is none of $::view_corners"
  }
  return $corner
}

proc view_mode {} {
  set mode [setting MODE ""]
  if {$mode ni $::modes} {
    fail "MODE=$mode is none of $::modes"
  }
  return $mode
}

proc spef_view {corner} {
  return [file join $::dir ${::design}_$corner.spef]
}

# Pin sides of the specification, by port pattern
set sides {
  west {sc_* mac_slot* tx_in*}
  east {llr_* tx_out*}
  north {s_axi_* bist_* clk rst_n axi_aclk axi_aresetn scan_*}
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

    # TopMetal1 carries the block's grid, so the gaps between the supply
    # straps are obstructed too. They are added to the written text, because
    # the abstract writer turns any obstruction on a layer into one over the
    # whole outline and would cover the supply pins.
    set top_metal [$tech findLayer TopMetal1]
    set straps {}
    foreach supply {VDD VSS} {
      foreach bpin [[$block findBTerm $supply] getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $top_metal} {
            lappend straps [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
    if {![llength $straps]} {
      fail "the database has no supply pin on TopMetal1"
    }
    set units [$block getDbUnitsPerMicron]
    set gaps {}
    set x [$die xMin]
    foreach strap [concat [lsort -integer -index 0 $straps] [list [list [$die xMax] [$die xMax]]]] {
      lassign $strap x0 x1
      if {$x0 > $x} {
        lappend gaps [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x) / $units}] [expr {double([$die yMin]) / $units}] \
          [expr {double($x0) / $units}] [expr {double([$die yMax]) / $units}]]
      }
      set x [expr {max($x, $x1)}]
    }
    write_abstract_lef $lef_path
    set text [read_text $lef_path]
    if {[string first "    LAYER TopMetal1 ;\n" $text [string first "  OBS\n" $text]] < 0} {
      set found [regsub {(\n  OBS\n)} $text "\\1    LAYER TopMetal1 ;\n" text]
    }
    set found [regsub {(\n  OBS\n.*?    LAYER TopMetal1 ;\n)} $text "\\1[join $gaps \n]\n" text]
    if {!$found} {
      fail "$lef_path has no obstruction section"
    }
    write_text $lef_path $text
  }

  netlist {
    require [list $db_path]
    read_db $db_path
    set block [ord::get_db_block]

    # Logic netlist without fill, for simulation and timing, and the whole
    # netlist with supply pins, for LVS at the chip
    write_verilog -remove_cells $fillers $netlist_path
    write_verilog -include_pwr_gnd $physical_path

    set all 0
    set fill 0
    foreach inst [$block getInsts] {
      incr all
      if {[[$inst getMaster] getName] in $fillers} {
        incr fill
      }
    }
    write_text $counts_path "instances $all\nfill $fill\n"
    puts "netlist: $all instances, $fill of them fill"
  }

  sdc {
    set mode [view_mode]
    set libraries {}
    foreach corner $view_corners {
      lappend libraries {*}[dict get $corner_libs $corner]
    }
    set source_sdc [file join $root constraints ${design}_$mode.sdc]
    require [list $db_path $source_sdc {*}$libraries]

    # All three corners, as sign-off loads them, so that the port delays
    # take the same reference register
    set_thread_count 1
    define_corners {*}$view_corners
    foreach corner $view_corners {
      foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
    read_db $db_path
    set ::clock_tree_built 1
    foreach corner $view_corners {
      read_spef -corner $corner [file join $build final $design.spef]
    }
    read_sdc $source_sdc
    set written [file join $work ${design}_$mode.written.sdc]
    write_sdc -no_timestamp $written

    # write_sdc drops comments, so the reasons for the exceptions are put
    # back ahead of the first one.
    set reasons {}
    set comment {}
    foreach line [split [read_text $source_sdc] \n] {
      if {[regexp {^\s*#} $line]} {
        lappend comment $line
      } elseif {[regexp {^\s*set_(false_path|multicycle_path|max_delay|min_delay)\M} $line]} {
        lappend reasons {*}$comment
        set comment {}
      } else {
        set comment {}
      }
    }
    set lines [list "# mimo_det $mode mode, written by write_sdc from constraints/${design}_$mode.sdc on the final database." \
                    "# Port delays count from the clock pin of the register nearest the clock's mean arrival."]
    set placed 0
    foreach line [split [read_text $written] \n] {
      if {!$placed && [regexp {^set_(false_path|multicycle_path|max_delay|min_delay)\M} $line]} {
        lappend lines {*}$reasons
        set placed 1
      }
      lappend lines $line
    }
    if {[llength $reasons] && !$placed} {
      fail "$written has none of the exceptions of $source_sdc"
    }
    write_text [file join $dir ${design}_$mode.sdc] [join $lines \n]
  }

  liberty {
    set corner [view_corner]
    set spef_path [spef_view $corner]
    require [list $db_path $spef_path $func_sdc {*}[dict get $corner_libs $corner]]

    # One corner a session, or the fast view gets the slow clock-to-output
    set_thread_count 1
    foreach lib [dict get $corner_libs $corner] {
      read_liberty $lib
    }
    read_db $db_path

    # Constraints without the port driver
    # The driver on the clock ports would add its own delay (0.33 ns at the
    # slow corner) to every clock-to-output arc of the model, and the chip
    # times its own driver in front of the pin.
    set kept {}
    set dropped 0
    foreach line [split [read_text $func_sdc] \n] {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
      } else {
        lappend kept $line
      }
    }
    if {!$dropped} {
      fail "$func_sdc has no set_driving_cell line to leave out"
    }
    set view_sdc [file join $work ${design}_func_view.sdc]
    write_text $view_sdc [join $kept \n]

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
    set text [read_text $library]
    set supplies [regsub -all {\n *pin\("(?:VDD|VSS)"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $text {} text]
    if {$supplies != 2} {
      fail "$library has $supplies plain supply pins where 2 were expected"
    }
    write_text $library $text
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
    set width [$die dx]
    set height [$die dy]
    if {[$master getWidth] != $width || [$master getHeight] != $height} {
      lappend misses "size [$master getWidth] x [$master getHeight] differs from the die"
    }

    # North pins lie east of the W block and its halo
    set w_east 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $w_macro} {
        set w_east [expr {max($w_east, [[$inst getBBox] xMax])}]
      }
    }
    if {!$w_east} {
      lappend misses "the database has no $w_macro"
    }
    set north_start [expr {$w_east + round($macro_halo * [$block getDbUnitsPerMicron])}]

    # Signal pins: each on its side's edge, on Metal3 (west and east) or
    # Metal2 (north), as the floorplan places them
    set ports {}
    foreach bterm [$block getBTerms] {
      dict set ports [$bterm getName] [$bterm getSigType]
    }
    set pins {}
    set counts {west 0 east 0 north 0}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      lappend pins $name
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend boxes $box
          }
        }
      }
      if {![llength $boxes]} {
        lappend misses "pin $name has no shape"
        continue
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set side ""
      dict for {edge patterns} $sides {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set side $edge
          }
        }
      }
      if {$side eq ""} {
        lappend misses "pin $name has no side in the specification"
        continue
      }
      dict incr counts $side
      set layer [dict get {west Metal3 east Metal3 north Metal2} $side]
      foreach box $boxes {
        set found [[$box getTechLayer] getName]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$found ne $layer} {
          lappend misses "pin $name is on $found, not $layer"
        }
        if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
          lappend misses "pin $name reaches outside the outline"
        }
        set on_edge [dict get [list west [expr {$x0 == 0}] east [expr {$x1 == $width}] north [expr {$y1 == $height}]] $side]
        if {!$on_edge} {
          lappend misses "pin $name ($x0 $y0 $x1 $y1) is not on the $side edge"
        }
        if {$side eq "north" && $x0 < $north_start} {
          lappend misses "pin $name at x = $x0 lies west of the W block's halo ($north_start)"
        }
      }
    }
    foreach port [dict keys $ports] {
      if {$port ni $pins} {
        lappend misses "port $port has no pin"
      }
    }
    foreach pin $pins {
      if {![dict exists $ports $pin]} {
        lappend misses "pin $pin is no port"
      }
    }

    # Supply pins: the TopMetal1 straps, as many as the database's supply pins
    set straps 0
    foreach supply {VDD VSS} {
      set mterm [$master findMTerm $supply]
      if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
        lappend misses "$supply is no supply pin"
        continue
      }
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "TopMetal1"} {
            lappend misses "$supply has a shape off TopMetal1"
          }
        }
      }
      set wanted 0
      foreach bpin [[$block findBTerm $supply] getBPins] {
        incr wanted [llength [$bpin getBoxes]]
      }
      if {$shapes != $wanted} {
        lappend misses "$supply has $shapes shapes, the database's supply pin $wanted"
      }
      incr straps $shapes
    }

    # Obstructions over the whole outline on every signal layer, and nothing
    # of the block on TopMetal2
    set covered {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        lappend misses "obstruction on TopMetal2"
      }
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered $layer
      }
    }
    foreach layer $signal_layers {
      if {$layer ni $covered} {
        lappend misses "$layer is not obstructed over the outline"
      }
    }

    # TopMetal1 is closed from edge to edge by the straps and the
    # obstructions between them
    set spans {}
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] <= 0 && [$box yMax] >= $height} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    foreach supply {VDD VSS} {
      set mterm [$master findMTerm $supply]
      if {$mterm eq "NULL"} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
    set x 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        break
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $width} {
      lappend misses "TopMetal1 is open at x = $x between the straps"
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
            lappend misses "pin [$mterm getName] has a shape on TopMetal2"
          }
        }
      }
    }

    puts [format "abstract %s: %s, %.2f x %.2f um, %d pins (west %d, east %d, north %d), %d supply straps, obstructed %s" \
      $lef_path $design [expr {$width / 1000.0}] [expr {$height / 1000.0}] [llength $pins] \
      [dict get $counts west] [dict get $counts east] [dict get $counts north] $straps [lsort -unique $covered]]
    finish $misses
  }

  physical_check {
    require [list $physical_path $counts_path $tech_lef $cell_lef {*}$macro_lefs]
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
      read_lef $lef
    }
    read_verilog $physical_path
    link_design $design
    set block [ord::get_db_block]
    set misses {}
    set counts [read_text $counts_path]
    set all [llength [$block getInsts]]
    if {$all != [dict get $counts instances]} {
      lappend misses "$physical_path has $all instances, the database [dict get $counts instances]"
    }
    set supplies 0
    foreach net {VDD VSS} {
      set found [$block findNet $net]
      if {$found eq "NULL"} {
        lappend misses "$physical_path has no net $net"
      } else {
        incr supplies [llength [$found getITerms]]
      }
    }
    puts "physical netlist $physical_path: $all instances, $supplies supply connections"
    finish $misses
  }

  sdc_check {
    # The logic netlist, the slow SPEF and one mode's SDC read back in sta
    set mode [view_mode]
    set sdc_path [file join $dir ${design}_$mode.sdc]
    set spef_path [spef_view slow]
    require [list $netlist_path $spef_path $sdc_path $lef_path $counts_path {*}[dict get $corner_libs slow]]
    set misses {}
    foreach lib [dict get $corner_libs slow] {
      read_liberty $lib
    }
    read_verilog $netlist_path
    link_design $design

    # Ports against the abstract's signal pins
    set ports {}
    foreach port [get_ports *] {
      lappend ports [list [get_full_name $port] [get_property $port direction]]
    }
    set ports [lsort -index 0 $ports]
    set pins {}
    set current ""
    foreach line [split [read_text $lef_path] \n] {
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
    set names {}
    foreach port $ports {
      lappend names [lindex $port 0]
    }
    foreach name $names {
      if {$name ni $pins} {
        lappend misses "netlist port $name is no LEF pin"
      }
    }
    foreach pin $pins {
      if {$pin ni $names} {
        lappend misses "LEF pin $pin is no netlist port"
      }
    }
    set cells [llength [get_cells *]]
    set counts [read_text $counts_path]
    set wanted [expr {[dict get $counts instances] - [dict get $counts fill]}]
    if {$cells != $wanted} {
      lappend misses "$netlist_path has $cells cells, the database $wanted without fill"
    }
    if {$mode eq "func"} {
      write_text $ports_path "[join $ports \n]\n"
    }

    # The SPEF must annotate every net, and the SDC read without a warning
    set log [file join $work sdc_check_${mode}_read.log]
    log_begin $log
    read_spef $spef_path
    report_parasitic_annotation -report_unannotated
    set ::clock_tree_built 1
    read_sdc $sdc_path
    log_end
    set read [read_text $log]
    # Drivers without a load, such as the clock tree's dummy loads and the
    # unread register-port bits, have no parasitics and are left out.
    if {![regexp {Found (\d+) unannotated drivers.\n((?: \S+\n)*)} $read -> unannotated listed]} {
      lappend misses "no annotation count after reading $spef_path"
    } else {
      set loaded {}
      foreach name $listed {
        if {[string first / $name] < 0} {
          set net [get_nets -quiet $name]
        } elseif {[get_pins -quiet $name] eq ""} {
          lappend misses "unannotated driver $name is not found"
          continue
        } else {
          set net [get_nets -quiet -of_objects [get_pins $name]]
        }
        if {$net ni {"" NULL} && ([get_pins -quiet -of_objects $net -filter "direction == input"] ne ""
                           || [get_ports -quiet -of_objects $net -filter "direction == output"] ne "")} {
          lappend loaded $name
        }
      }
      if {[llength $loaded]} {
        lappend misses "$spef_path leaves [llength $loaded] loaded drivers unannotated, such as [lrange $loaded 0 4]"
      }
    }
    if {![regexp {Found (\d+) partially unannotated drivers} $read -> partial]} {
      lappend misses "no partial annotation count after reading $spef_path"
    } elseif {$partial} {
      lappend misses "$spef_path leaves $partial drivers partially annotated"
    }
    foreach line [split $read \n] {
      if {[regexp {^(Warning|Error)} $line]} {
        lappend misses "reading $sdc_path or $spef_path: $line"
      }
    }

    # Both clocks with the mode's periods
    set periods [dict get {func {core_clk 6.6665 axi_clk 13.333} shift {core_clk 20.0 axi_clk 20.0}} $mode]
    dict for {clock period} $periods {
      set found [get_clocks -quiet $clock]
      if {$found eq ""} {
        lappend misses "$sdc_path has no clock $clock"
      } elseif {abs([get_property $found period] - $period) > 1e-4} {
        lappend misses "$clock has a period of [get_property $found period] ns, not $period"
      }
    }
    set slack [sta::format_time [sta::worst_slack_cmd max] 3]
    puts "$mode: [llength $ports] ports, $cells cells, [llength [all_clocks]] clocks, slow setup WNS $slack ns"
    finish $misses
  }

  liberty_check {
    set libraries {}
    foreach corner $view_corners {
      lappend libraries [file join $dir ${design}_$corner.lib]
    }
    require [list $ports_path {*}$libraries]

    # Ports of the routed netlist, as the func read-back wrote them
    set ports {}
    foreach line [split [string trim [read_text $ports_path]] \n] {
      dict set ports [lindex $line 0] [lindex $line 1]
    }

    # Each corner reads back with the netlist's ports. The clock insertion
    # that the model carries must grow from fast to slow, which a view
    # written with several corners loaded does not.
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
      foreach pin [get_lib_pins ${design}_$corner/$design/*] {
        if {[$pin is_bus]} {
          continue
        }
        set name [get_name $pin]
        lappend names $name
        if {![dict exists $ports $name]} {
          lappend misses "$library pin $name is no netlist port"
        } elseif {[get_property $pin direction] ne [dict get $ports $name]} {
          lappend misses "$library pin $name is [get_property $pin direction], the netlist port [dict get $ports $name]"
        }
      }
      foreach name [dict keys $ports] {
        if {$name ni $names} {
          lappend misses "$library has no pin $name"
        }
      }
      set arcs [llength [$cell timing_arc_sets]]
      if {$arcs == 0} {
        lappend misses "$library has no timing arc"
      }

      # Insertion delay of both clock pins, earliest and latest register
      set text [read_text $library]
      set figures {}
      foreach clock {clk axi_aclk} {
        set start [string first "pin(\"$clock\")" $text]
        set end [string first "pin(\"" $text [expr {$start + 1}]]
        set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        foreach side {min max} {
          set pattern [format {timing_type : %s_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)} $side]
          if {$start < 0 || ![regexp $pattern $block -> delay]} {
            lappend misses "$library has no $side clock tree path on $clock"
            set delay 0
          }
          dict set figures $clock $side $delay
        }
      }
      lappend insertion [dict get $figures clk max]
      puts [format "%-4s %s: %d pins, %d arc sets, insertion clk %.3f to %.3f ns, axi_aclk %.3f to %.3f ns" \
        $corner $library [llength $names] $arcs [dict get $figures clk min] [dict get $figures clk max] \
        [dict get $figures axi_aclk min] [dict get $figures axi_aclk max]]
    }
    if {[llength $insertion] == 3 && !([lindex $insertion 2] < [lindex $insertion 1] && [lindex $insertion 1] < [lindex $insertion 0])} {
      lappend misses "clock insertion $insertion ns does not fall from slow through typ to fast"
    }
    finish $misses
  }

  default {
    fail "VIEW=$view is none of lef, netlist, sdc, liberty, lef_check, physical_check, sdc_check, liberty_check"
  }
}
