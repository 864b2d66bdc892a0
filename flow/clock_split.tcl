# mimo_det: splitting clock nets over the fanout limit, for the clock and ECO stages

# Clock nets over the fanout limit
# The tree builder's root buffer of a gated net drives every first-level
# buffer of that net's tree, 16 or 32 of them on full-2, and antenna diodes
# add loads to leaf nets. Liberty limits every pin, clock pins too, to a
# fanout of 8. The loads of each clock net driven by a buffer or gate with
# more than 8 of them are split by halving their bounding box until a group
# holds 8 at most, and each group gets a buffer of the driver's type at its
# centre. Returns the number of buffers inserted.
proc split_group {iterms} {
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
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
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
