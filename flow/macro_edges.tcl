# mimo_det: Metal5 tracks closed along the SRAMs' north and south edges

# The SRAMs obstruct Metal1 to Metal4 only, and their Metal4 stripes run up
# to the edge. A via between Metal4 and a Metal5 track just outside a north or
# south edge puts its Metal4 pad into those stripes, unless the track keeps
# the pad's reach plus Metal4 spacing (0.145 + 0.21 um) from the edge. The
# macros are 118.78 um tall, so a macro on the row grid has one edge 0.08 um
# below a track. The router finds such a via only in its own check, and on
# full-3's ECO it moved one from stripe to stripe along that track through
# 64 iterations. Each such track is closed on Metal5 over the macro's width,
# and that reach beyond its sides, by an obstruction as wide as a wire.
# Obstructions already in place are kept. Returns the number made.
proc close_macro_edge_tracks {} {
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
    if {[$box getTechLayer] eq $metal5} {
      dict set existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }

  set made 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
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
      set rect [list [expr {[$box xMin] - $reach}] [expr {$y - $half_width}] \
                     [expr {[$box xMax] + $reach}] [expr {$y + $half_width}]]
      if {![dict exists $existing $rect]} {
        odb::dbObstruction_create $block $metal5 {*}$rect
        incr made
      }
    }
  }
  return $made
}
