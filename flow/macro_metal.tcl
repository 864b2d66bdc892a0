# mimo_det: Metal4 and Metal5 closed at the SRAMs

# Each SRAM brings VDD!, VSS! and VDDARRAY! up on Metal4 as stripes over its
# full height, with obstructions between some of them. The router takes the
# pins as another net's shapes, which only cost, and blocks its grid only
# inside an obstruction, so a signal via or wire can still land on a supply
# stripe inside the macro. Each stripe is therefore covered by an obstruction
# as wide as the stripe and Metal4 spacing on each side, and the few gaps
# between stripes that the macro leaves open stay open.
#
# A via between Metal4 and a Metal5 track just outside a north or south edge
# also puts its Metal4 pad into the stripes, unless the track keeps the pad's
# reach plus Metal4 spacing (0.145 + 0.21 um) from the edge. The macros are
# 118.78 um tall, so a macro on the row grid has one edge 0.08 um below a
# track. Each such track is closed on Metal5 over the macro's width, and that
# reach beyond its sides, by an obstruction as wide as a wire.
#
# Obstructions already in place are kept. Returns the number made.
proc close_macro_metal {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set metal4 [$tech findLayer Metal4]
  set metal5 [$tech findLayer Metal5]

  set pad 0
  foreach box [[$tech findVia Via4_YX] getBoxes] {
    if {[$box getTechLayer] eq $metal4} {
      set pad [expr {max($pad, [$box yMax])}]
    }
  }
  set reach [expr {$pad + [$metal4 getSpacing]}]
  set half_width [expr {[$metal5 getWidth] / 2}]
  set tracks [[$block findTrackGrid $metal5] getGridY]

  set existing {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set existing [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }

  set spacing [$metal4 getSpacing]
  set made 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      error "close_macro_metal: [$inst getName] has orientation $orient"
    }

    # Supply stripes; both orientations keep x, and the stripes run the
    # macro's full height
    set rects {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ni {VDD! VSS! VDDARRAY!}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $metal4} {
            continue
          }
          lappend rects [list $metal4 [expr {[$box xMin] + [$shape xMin] - $spacing}] [$box yMin] \
                                      [expr {[$box xMin] + [$shape xMax] + $spacing}] [$box yMax]]
        }
      }
    }
    if {![llength $rects]} {
      error "close_macro_metal: [$inst getName] has no supply stripe on Metal4"
    }
    foreach y $tracks {
      if {$y >= [$box yMax]} {
        set distance [expr {$y - [$box yMax]}]
      } elseif {$y <= [$box yMin]} {
        set distance [expr {[$box yMin] - $y}]
      } else {
        continue
      }
      if {$distance >= $reach} {
        continue
      }
      lappend rects [list $metal5 [expr {[$box xMin] - $reach}] [expr {$y - $half_width}] \
                              [expr {[$box xMax] + $reach}] [expr {$y + $half_width}]]
    }
    foreach rect $rects {
      if {![dict exists $existing $rect]} {
        odb::dbObstruction_create $block {*}$rect
        incr made
      }
    }
  }
  return $made
}
