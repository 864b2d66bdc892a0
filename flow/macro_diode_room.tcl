# mimo_det room for the antenna diodes of gates behind the macros
#
# After the clock stage the registers that a macro drives can sit where no
# site is free within reach of them: on full-17's clock-stage database
# (ac82e80) one of table B's read registers, u_coef_store.g_table[1].r_held[4],
# had none within 10 um once the stage's repairs had moved cells. Each such
# gate gets the given number of sites kept free to its right while the
# legalizer runs once, as the detailed-placement stage does for all of them,
# and place_macro_diodes then finds the room (macro_diodes.tcl, which this
# file needs).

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
    if {$kind ni $kinds || $kind ne "sink"} {
      continue
    }
    set reach [expr {$::macro_diode_sink_reach * $dbu}]
    if {[macro_diode_claim claimed [$iterm getNet] $area $reach] ne ""} {
      continue
    }
    if {[macro_diode_site map $area [$master getWidth] [$master getHeight] $reach] ne ""} {
      continue
    }
    dict set crowded [$iterm getInst] 1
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
