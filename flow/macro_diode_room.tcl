# mimo_det room for the antenna diodes of gates behind the macros
#
# After the clock stage the registers that a macro drives can sit where no
# site is free within reach of them: on full-17's clock-stage database
# (ac82e80) one of table B's read registers, u_coef_store.g_table[1].r_held[4],
# had none within 10 um once the stage's repairs had moved cells, and after
# the global-route stage's last repairs table B's R macro's A_BIST_CLK had
# none within 30 um. Each such gate, or for a macro pin the movable cell
# nearest the pin, gets the given number of sites kept free to its right
# while the legalizer runs once, as the detailed-placement stage does for the
# gates, and place_macro_diodes then finds the room (macro_diodes.tcl, which
# this file needs).

# Returns the number of gates given room. Spare diodes go back to their
# targets first, so that only targets that still need a new diode count.
proc make_macro_diode_room {kinds sites} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  rehome_macro_diodes $kinds
  set map [macro_diode_rows]
  set claimed {}
  set crowded {}
  foreach target [macro_diode_targets] {
    lassign $target kind iterm area
    if {$kind ni $kinds} {
      continue
    }
    set reach [expr {($kind eq "sink" ? $::macro_diode_sink_reach : $::macro_diode_input_reach) * $dbu}]
    if {[macro_diode_claim claimed [$iterm getNet] $area $reach] ne ""} {
      continue
    }
    if {[macro_diode_site map $area [$master getWidth] [$master getHeight] $reach] ne ""} {
      continue
    }
    if {$kind eq "sink"} {
      dict set crowded [$iterm getInst] 1
    } else {
      set nearest [macro_diode_nearest_cell $area [expr {$reach - 2 * $dbu}]]
      if {$nearest ne ""} {
        dict set crowded $nearest 1
      }
    }
  }
  if {[dict size $crowded] == 0} {
    return 0
  }
  foreach inst [dict keys $crowded] {
    dpl::set_padding_inst $inst 0 $sites
  }
  detailed_placement
  foreach inst [dict keys $crowded] {
    dpl::set_padding_inst $inst 0 0
  }
  puts "macro diodes: room made beside [dict size $crowded] gates: [lmap inst [dict keys $crowded] {$inst getName}]"
  return [dict size $crowded]
}

# The movable standard cell nearest the area within reach, or {}
proc macro_diode_nearest_cell {area reach} {
  set best ""
  set best_distance [expr {$reach + 1}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || [macro_diode_is_diode $inst]} {
      continue
    }
    lassign [macro_diode_centre [$inst getBBox]] x y
    set distance [macro_diode_distance $x $y $area]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
