# mimo_det antenna diodes at the SRAM macros
#
# check_antennas and repair_antennas count a macro pin's own gate and metal
# from its LEF only, and not the macro's inner wires, which take up to 41% of
# the limit. A net that crosses a macro's edge can then break the antenna
# rule in the GDS while the router's check passes, and a new route moves such
# a fault to another net. Every such net therefore gets diodes: one of its own
# beside each macro input, and one beside each gate that a macro output
# drives. scripts/antenna_strict.sh judges the result on the GDS.
#
# place_macro_diodes adds the diodes that are missing and leaves the ones in
# place. A diode counts as beside a macro input within
# $macro_diode_input_reach um of the pin's centre, and beside a gate within
# $macro_diode_sink_reach um of the gate's cell, both measured to the diode's
# centre. The caller
# legalizes (detailed_placement), connects the supplies and routes the nets.
# Since the repairs that follow can put buffers on these nets, the
# global-route stage and the ECO call it again after their repairs.
#
# Each new diode goes on the free site nearest its target (see Free sites),
# so that the router joins it to the pin or gate over the short way, and the
# legalizer has nothing to move.

set macro_diode_master sg13g2_antennanp
set macro_diode_input_reach 30.0
set macro_diode_sink_reach 10.0
set macro_diodes_added {}
# Clock inputs get their diodes once the clock tree is built, since a diode
# on a clock net before it would stay on the tree's root.
set macro_diode_clock_pins {A_CLK A_BIST_CLK}

proc macro_diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::macro_diode_master}]
}

proc macro_diode_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Diodes on a net, as a list of {inst centre} in database units
proc macro_diode_centres {net} {
  set centres {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[macro_diode_is_diode $inst]} {
      lappend centres [list $inst [macro_diode_centre [$inst getBBox]]]
    }
  }
  return $centres
}

# Distance from the point {x y} to the area {x0 y0 x1 y1}, 0 inside it
proc macro_diode_distance {x y area} {
  lassign $area x0 y0 x1 y1
  return [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
}

# The nearest diode on the net within reach of the area that no other
# target has claimed, and its distance, or {} where there is none. Each
# target gets a diode of its own, so that two macro pins or two gates on one
# net never share one.
proc macro_diode_claim {claimed_name net area reach} {
  upvar $claimed_name claimed
  set best {}
  set best_distance [expr {$reach + 1}]
  foreach entry [macro_diode_centres $net] {
    lassign $entry inst centre
    lassign $centre cx cy
    set distance [macro_diode_distance $cx $cy $area]
    if {$distance <= $reach && $distance < $best_distance && ![dict exists $claimed $inst]} {
      set best [list $inst $distance]
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    dict set claimed [lindex $best 0] 1
  }
  return $best
}

# The targets: {kind iterm area} for each macro input (kind input, or clock
# for a clock input) and each gate that a macro output drives (kind sink),
# with the area that the diode must lie near (database units): the pin's
# centre, or the gate's cell.
proc macro_diode_targets {} {
  set block [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        set kind [expr {[[$iterm getMTerm] getName] in $::macro_diode_clock_pins ? "clock" : "input"}]
        lassign [macro_diode_centre [$iterm getBBox]] x y
        lappend targets [list $kind $iterm [list $x $y $x $y]]
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if {$sink_inst eq $inst || ![$sink isInputSignal] || [macro_diode_is_diode $sink_inst]} {
            continue
          }
          if {[[$sink_inst getMaster] isBlock]} {
            error "macro output [$inst getName]/[[$iterm getMTerm] getName] drives macro [$sink_inst getName]"
          }
          set box [$sink_inst getBBox]
          lappend targets [list sink $sink [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }
  return $targets
}

# Free sites
# A diode goes on the free site nearest its target, found on an occupancy map
# of the rows, since the legalizer alone left 540 of 1,756 diodes beyond
# reach where the macros' registers crowd the pin edges (trial on full-16's
# placement at adb10c8). The map holds each row's occupied intervals, sorted.
proc macro_diode_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set taken {}
  foreach y [dict keys $rows] {
    dict set taken $y {}
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach y [dict keys $rows] {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach y [dict keys $taken] {
    dict set taken $y [lsort -integer -index 0 [dict get $taken $y]]
  }
  return [list $rows $taken]
}

# The free site nearest the area {x0 y0 x1 y1} within reach for a cell of
# the given size, as {x y orient distance}, or {} where none is free. The map
# is updated for the cell.
proc macro_diode_site {map_name area width height reach} {
  upvar $map_name map
  lassign $map rows taken
  lassign $area ax0 ay0 ax1 ay1
  set px [expr {($ax0 + $ax1) / 2}]
  set py [expr {($ay0 + $ay1) / 2}]
  set best {}
  set best_distance [expr {$reach + 1}]
  dict for {y row} $rows {
    lassign $row x0 x1 orient site
    set cy [expr {$y + $height / 2.0}]
    if {[macro_diode_distance $px $cy [list $px $ay0 $px $ay1]] > $reach} {
      continue
    }
    # Candidate lower-left corners: the area's centre, clipped to each gap
    set gap_start $x0
    foreach interval [concat [dict get $taken $y] [list [list $x1 $x1]]] {
      lassign $interval a b
      if {$a - $gap_start >= $width && $b >= $ax0 - $reach - $width && $gap_start <= $ax1 + $reach} {
        set x [expr {$px - $width / 2}]
        set x [expr {max($gap_start, min($x, $a - $width))}]
        # On the site grid, inside the gap
        set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
        if {$x + $width > $a} {
          set x [expr {$x - $site}]
        }
        if {$x >= $gap_start} {
          set distance [macro_diode_distance [expr {$x + $width / 2.0}] $cy $area]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $y $orient $distance]
          }
        }
      }
      set gap_start [expr {max($gap_start, $b)}]
    }
  }
  if {$best ne ""} {
    lassign $best x y
    set intervals [dict get $taken $y]
    lappend intervals [list $x [expr {$x + $width}]]
    dict set taken $y [lsort -integer -index 0 $intervals]
    set map [list $rows $taken]
  }
  return $best
}

# Spare diodes
# Repairs that buffer a macro's net, or split a tie net, leave the diode on
# the driver's side, away from the pin or gate that it was placed for: on
# full-16's inputs at 0235dfa global placement's own buffers and the tie
# split left 856 of 1,430 macro input diodes so. A target without a diode of
# its own therefore first takes the nearest such spare within reach, which
# leaves its net; a tie cell left with no load goes too. Spares are the
# diodes of these procedures (named *macro_diode_N) that no target claims.
proc rehome_macro_diodes {kinds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set claimed {}
  set needy {}
  foreach target [macro_diode_targets] {
    lassign $target kind iterm area
    if {$kind ni $kinds} {
      continue
    }
    set reach [expr {($kind eq "sink" ? $::macro_diode_sink_reach : $::macro_diode_input_reach) * $dbu}]
    if {[macro_diode_claim claimed [$iterm getNet] $area $reach] eq ""} {
      lappend needy [list $iterm $area $reach]
    }
  }
  set spares {}
  foreach inst [$block getInsts] {
    if {[macro_diode_is_diode $inst] && [regexp {macro_diode_\d+$} [$inst getName]] && ![dict exists $claimed $inst]} {
      dict set spares $inst [macro_diode_centre [$inst getBBox]]
    }
  }
  set moved 0
  set ties 0
  foreach entry $needy {
    lassign $entry iterm area reach
    set best ""
    set best_distance [expr {$reach + 1}]
    dict for {inst centre} $spares {
      set distance [macro_diode_distance {*}$centre $area]
      if {$distance <= $reach && $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    dict unset spares $best
    set pin [macro_diode_pin $best]
    set old [$pin getNet]
    $pin disconnect
    $pin connect [$iterm getNet]
    incr moved
    if {$old ne "NULL"} {
      incr ties [macro_diode_drop_tie $old]
    }
  }
  if {$moved > 0} {
    puts "macro diodes: $moved spares moved to the pins and gates that lacked one, $ties tie cells left without a load removed"
  }
  return $moved
}

# The diode's signal pin
proc macro_diode_pin {diode} {
  foreach candidate [$diode getITerms] {
    if {[$candidate isInputSignal]} {
      return $candidate
    }
  }
  error "[$diode getName] has no input pin"
}

# A net left with only a tie cell's output loses the cell and the net;
# returns the number of cells removed.
proc macro_diode_drop_tie {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 1} {
    return 0
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    return 0
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return 1
}

# Adds the missing diodes of the given kinds (input, clock, sink), each on
# the free site nearest its target and with the given placement status; returns the
# number added. The names carry the given prefix and a count. A target with
# no free site within reach stops the stage.
proc place_macro_diodes {prefix {kinds {input clock sink}} {status PLACED}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master eq "NULL"} {
    error "no master $::macro_diode_master"
  }
  rehome_macro_diodes $kinds
  set map [macro_diode_rows]
  set claimed {}
  set added 0
  set inputs 0
  set sinks 0
  set index 0
  set full {}
  foreach target [macro_diode_targets] {
    lassign $target kind iterm area
    if {$kind ni $kinds} {
      continue
    }
    set net [$iterm getNet]
    set reach [expr {($kind eq "sink" ? $::macro_diode_sink_reach : $::macro_diode_input_reach) * $dbu}]
    if {$kind eq "sink"} {
      incr sinks
    } else {
      incr inputs
    }
    if {[macro_diode_claim claimed $net $area $reach] ne ""} {
      continue
    }
    set site [macro_diode_site map $area [$master getWidth] [$master getHeight] $reach]
    if {$site eq ""} {
      lappend full "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    [macro_diode_pin $diode] connect $net
    lassign $site x y orient
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus $status
    dict set claimed $diode 1
    lappend ::macro_diodes_added $diode
    incr added
  }
  puts [format "macro diodes (%s): %d macro inputs, %d gates driven by macros, %d diodes added" \
    $prefix $inputs $sinks $added]
  if {[llength $full] > 0} {
    error "no free site within reach of [llength $full] macro inputs or macro-driven gates: [lrange $full 0 9]"
  }
  return $added
}

# Room beside the gates that macros drive: the legalizer keeps the given
# number of sites free to the right of each, until it is given 0.
proc pad_macro_sinks {sites} {
  set done {}
  foreach target [macro_diode_targets] {
    lassign $target kind iterm area
    if {$kind eq "sink"} {
      set inst [$iterm getInst]
      if {![dict exists $done $inst]} {
        dpl::set_padding_inst $inst 0 $sites
        dict set done $inst 1
      }
    }
  }
  return [dict size $done]
}

# After legalization: every target of the given kinds must have a diode of
# its own within reach, and the farthest that a diode lies from its target is returned (um),
# by kind. A target without one stops the stage.
proc check_macro_diodes {{kinds {input clock sink}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set missing {}
  set farthest {input 0.0 sink 0.0}
  set claimed {}
  foreach target [macro_diode_targets] {
    lassign $target kind iterm area
    if {$kind ni $kinds} {
      continue
    }
    set reach [expr {($kind eq "sink" ? $::macro_diode_sink_reach : $::macro_diode_input_reach) * $dbu}]
    set claim [macro_diode_claim claimed [$iterm getNet] $area $reach]
    if {$claim eq ""} {
      lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      set group [expr {$kind eq "sink" ? "sink" : "input"}]
      dict set farthest $group [expr {max([dict get $farthest $group], [lindex $claim 1] / double($dbu))}]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] macro inputs or macro-driven gates have no diode of their own beside them: [lrange $missing 0 9]"
  }
  puts [format "macro diodes in place: farthest %.1f um from a macro input, %.1f um from a gate" \
    [dict get $farthest input] [dict get $farthest sink]]
  return $farthest
}
