# mimo_det: splitting clock nets over the fanout limit, for the clock and ECO stages

# Clock nets over the fanout limit
# The tree builder's root buffer of a gated net drives every first-level
# buffer of that net's tree, 16 or 32 of them on full-2, and antenna diodes
# add loads to leaf nets. Liberty limits every pin, clock pins too, to a
# fanout of 8. The loads of each clock net driven by a buffer or gate with
# more than 8 of them are split by halving their bounding box until a group
# holds 8 at most, and each group gets a buffer of the driver's type at its
# centre. Returns the number of buffers inserted.
#
# Loads in the W channel and loads elsewhere go to separate groups (see the
# W channel below), so that no group's buffer serves both sides of table
# B's row.
proc split_group {iterms} {
  set channel {}
  set other {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {[in_w_channel $x $y]} {
      lappend channel $iterm
    } else {
      lappend other $iterm
    }
  }
  if {[llength $channel] && [llength $other]} {
    return [concat [split_group_within $channel] [split_group_within $other]]
  }
  return [split_group_within $iterms]
}

proc split_group_within {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group_within [lrange $sorted 0 [expr {$half - 1}]]] [split_group_within [lrange $sorted $half end]]]
}

# The W channel
# Clock nets are routed on Metal4 and Metal5 and the W macros close Metal1
# to Metal4, so a clock wire between the W channel (between the two W rows)
# and the core south of table B's row passes through the crossing in that
# row or around one of its ends. Placement estimates draw it straight across
# the row. On flow run full-5's global route (commit 745b8bc) the buffer
# core_clk_tap_5, placed in the channel for the macro taps there and also
# feeding the coefficient store's unit gate below the row, read 0.884 ns
# for the 0.462 ns estimated, and the W row registers' clock came 1.1 ns
# after the rotation's. The geometry is taken from the W macros once a
# session: x0 and x1 bound both rows, y0 and y1 are table B's row, top is
# table A's lower edge, and cross0 and cross1 bound the crossing.
proc w_channel {} {
  if {[info exists ::w_channel_geometry]} {
    return $::w_channel_geometry
  }
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::w_macro} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set ys [lsort -integer [dict keys $rows]]
  if {[llength $ys] != 2} {
    error "expected two rows of W macros, found [llength $ys]"
  }
  set lower [lsort -integer -index 0 [dict get $rows [lindex $ys 0]]]
  set upper [dict get $rows [lindex $ys 1]]
  if {[llength $lower] != 2} {
    error "expected two W macros in table B's row, found [llength $lower]"
  }
  set ::w_channel_geometry [dict create \
    x0 [lindex $lower 0 0] x1 [lindex $lower 1 1] \
    y0 [lindex $ys 0] y1 [lindex $lower 0 2] top [lindex $ys 1] \
    cross0 [lindex $lower 0 1] cross1 [lindex $lower 1 0]]
  return $::w_channel_geometry
}

proc in_w_channel {x y} {
  set g [w_channel]
  expr {$x > [dict get $g x0] && $x < [dict get $g x1] && $y > [dict get $g y1] && $y < [dict get $g top]}
}

# A wire between two points in database units is blocked when one lies in
# the channel, the other south of table B's row, and no path that only moves
# towards the other point passes the crossing or an end of the row.
proc w_blocked {ax ay bx by} {
  set g [w_channel]
  if {[in_w_channel $ax $ay]} {
    if {$by >= [dict get $g y0]} {
      return 0
    }
  } elseif {[in_w_channel $bx $by]} {
    if {$ay >= [dict get $g y0]} {
      return 0
    }
  } else {
    return 0
  }
  set left [expr {min($ax, $bx)}]
  set right [expr {max($ax, $bx)}]
  expr {$right < [dict get $g cross0] && $left > [dict get $g x0]
    || $left > [dict get $g cross1] && $right < [dict get $g x1]}
}

# Openings, each a point from which both sides are reached directly: the
# middle of the crossing, and just beyond each end of table B's row at the
# row's mid height where the core leaves room.
proc w_openings {} {
  set g [w_channel]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set gap [expr {round(($::macro_halo + 3.0) * [$block getDbUnitsPerMicron])}]
  set mid [expr {([dict get $g y0] + [dict get $g y1]) / 2}]
  set openings [list [list [expr {([dict get $g cross0] + [dict get $g cross1]) / 2}] $mid]]
  if {[dict get $g x1] + $gap < [$core xMax]} {
    lappend openings [list [expr {[dict get $g x1] + $gap}] $mid]
  }
  if {[dict get $g x0] - $gap > [$core xMin]} {
    lappend openings [list [expr {[dict get $g x0] - $gap}] $mid]
  }
  return $openings
}

# Length of a clock wire between two points, through the nearest opening
# where the row blocks it
proc w_distance {ax ay bx by} {
  if {![w_blocked $ax $ay $bx $by]} {
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
  }
  set best ""
  foreach opening [w_openings] {
    lassign $opening ox oy
    set length [expr {abs($ax - $ox) + abs($ay - $oy) + abs($ox - $bx) + abs($oy - $by)}]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

# Every clock net whose driver is cut off from some of its loads by table
# B's row gets a buffer for those loads in the opening that makes the wire
# shortest, so that the net is estimated as it will be routed. Returns the
# number of buffers inserted.
proc route_clocks_through_openings {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set work {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set blocked {}
    foreach load $loads {
      lassign [$load getAvgXY] found lx ly
      if {[w_blocked $dx $dy $lx $ly]} {
        lappend blocked $load
      }
    }
    if {[llength $blocked]} {
      lappend work [list $net $dx $dy $blocked]
    }
  }
  set count 0
  foreach item $work {
    lassign $item net dx dy blocked
    set sx 0.0
    set sy 0.0
    foreach load $blocked {
      lassign [$load getAvgXY] found lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
    set cx [expr {$sx / [llength $blocked]}]
    set cy [expr {$sy / [llength $blocked]}]
    set best ""
    foreach opening [w_openings] {
      lassign $opening ox oy
      set length [expr {abs($dx - $ox) + abs($dy - $oy) + abs($ox - $cx) + abs($oy - $cy)}]
      if {$best eq "" || $length < $best_length} {
        set best $opening
        set best_length $length
      }
    }
    set pins [lmap load $blocked {string cat [[$load getInst] getName]/[[$load getMTerm] getName]}]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 \
      -location [list [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_$count
    set new_net [[lindex $blocked 0] getNet]
    $new_net setSigType CLOCK
    lappend ::opening_nets $new_net
    incr count
  }
  puts "clock nets across table B's W row: $count, each given a buffer in an opening"
  return $count
}

proc split_wide_clock_nets {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver ne "" && [llength $loads] > 8} {
      lappend wide [list $net $driver $loads]
    }
  }
  set count 0
  foreach item $wide {
    lassign $item net driver loads
    set master [[$driver getInst] getMaster]
    set cell [$master getName]
    if {![string match sg13g2_buf_* $cell]} {
      set cell sg13g2_buf_16
    }
    foreach group [split_group $loads] {
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach iterm $group {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $group]
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
        -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_$count
      set new_net [$block findNet ${prefix}_$count]
      if {$new_net ne "NULL"} {
        $new_net setSigType CLOCK
      }
      incr count
    }
  }
  puts "clock nets over a fanout of 8: [llength $wide], split by $count buffers"
  return $count
}
