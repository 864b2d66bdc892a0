# mimo_det: clock edits of the ECO on the routed database

# Register clock pins over the slew limit
# Sign-off limits the slew at every register clock pin to 150 ps at the
# typical corner. On full-2 four w_row0 registers read 250 ps there, on a
# leaf of 7 loads under a sg13g2_buf_16, and the slow corner read about the
# same. Each clock net whose register pins exceed the limit at the slow
# corner gets a stronger driver: a smaller buffer becomes sg13g2_buf_16, and
# a sg13g2_buf_16 gets a twin on the same input net that takes the farther
# half of the loads. Nets driven by a clock gate are reported, not changed.
# Returns the number of nets changed.
proc strengthen_slow_clock_leaves {limit prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
        set slew [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$driver ne "" && $worst > $limit} {
      lappend slow [list $net $driver $worst]
    }
  }
  set changed 0
  foreach item $slow {
    lassign $item net driver worst
    set cell [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $cell] && $cell ne "sg13g2_buf_16"} {
      replace_cell [$driver getName] sg13g2_buf_16
      incr changed
    } elseif {$cell eq "sg13g2_buf_16"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] < 2} {
        puts "clock leaf [$net getName]: one load at [format %.3f $worst] ns, left"
        continue
      }
      # The half whose centre lies farther from the driver goes to the twin
      lassign [$driver getLocation] dx dy
      set far {}
      set far_distance -1
      foreach half [split_group_once $loads] {
        set hx 0.0
        set hy 0.0
        foreach iterm $half {
          lassign [$iterm getAvgXY] found x y
          set hx [expr {$hx + $x / [llength $half]}]
          set hy [expr {$hy + $y / [llength $half]}]
        }
        set distance [expr {abs($hx - $dx) + abs($hy - $dy)}]
        if {$distance > $far_distance} {
          set far $half
          set far_distance $distance
          set sx $hx
          set sy $hy
        }
      }
      set n 1
      set twin [odb::dbInst_create $block [$driver getMaster] ${prefix}_$changed]
      set twin_net [odb::dbNet_create $block ${prefix}_net_$changed]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect [[$driver findITerm A] getNet]
      [$twin findITerm X] connect $twin_net
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $twin_net
      }
      $twin setLocation [expr {round($sx / $n)}] [expr {round($sy / $n)}]
      $twin setPlacementStatus PLACED
      incr changed
    } else {
      puts "clock leaf [$net getName] under $cell at [format %.3f $worst] ns, left"
    }
  }
  puts "register clock pins over [format %.3f $limit] ns: [llength $slow] nets, $changed changed"
  return $changed
}

# Two groups, split across the longer side of the loads' box
proc split_group_once {iterms} {
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Register clock delay on the extracted wires
# The clock stage delays the register tree by a chain of sg13g2_buf_8 at
# its root (axi_delay_*) until its mean is within 50 ps of the core tree's,
# on estimated wires. On full-2's extracted wires the register tree came out
# 213 ps late at the slow corner, 79 ps typical and 38 ps fast, against a
# limit of 100 ps. The number of links to take out (or, if it comes out
# negative, to add) minimizes the larger offset of the slow and fast
# corners; a link is taken to cost half its slow delay at the fast corner.
# A link is taken out by moving its loads to its input net, whose wire is
# then destroyed so that the net is routed again whole.
proc balance_register_clock {prefix} {
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match axi_delay_* [$inst getName]]} {
      lappend chain $inst
    }
  }
  set slow [expr {[mean_clock_arrival axi_clk slow] - [mean_clock_arrival core_clk slow]}]
  set fast [expr {[mean_clock_arrival axi_clk fast] - [mean_clock_arrival core_clk fast]}]
  if {[llength $chain] == 0} {
    error "balance_register_clock: no axi_delay buffer in the design"
  }
  set link 0.0
  foreach inst $chain {
    set name [$inst getName]
    set link [expr {$link + [get_property [get_pins $name/X] arrival_max_rise] \
                          - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  set link [expr {$link / [llength $chain]}]
  set best 0
  set best_cost 1e9
  for {set k [expr {-[llength $chain]}]} {$k <= [llength $chain]} {incr k} {
    set cost [expr {max(abs($slow - $k * $link), abs($fast - $k * $link / 2.0))}]
    if {$cost < $best_cost - 1e-6} {
      set best $k
      set best_cost $cost
    }
  }
  puts [format "register tree against core tree: slow %+.3f ns, fast %+.3f ns, link %.3f ns, %d links to take out" \
    $slow $fast $link $best]
  for {set i 0} {$i < $best} {incr i} {
    set inst [lindex $chain $i]
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm connect $in
    }
    odb::dbNet_destroy $out
    if {[$in getWire] ne "NULL"} {
      odb::dbWire_destroy [$in getWire]
    }
  }
  if {$best < 0} {
    set root [$block findBTerm axi_aclk]
    lassign [$root getFirstPinLocation] found x y
    set dbu [$block getDbUnitsPerMicron]
    for {set i 0} {$i < -$best} {incr i} {
      insert_buffer -net [[$root getNet] getName] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 30.0 - 4.0 * $i}]] \
        -buffer_name ${prefix}_$i -net_name ${prefix}_$i
    }
  }
  return $best
}
