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
      # Loads gathered far from their driver get a buffer of their own,
      # halfway between the driver and their centre: on full-8's global
      # route a port subtree's sg13g2_buf_16 drove six u_coef_store
      # registers 542 um away at 0.524 ns (slow), and a twin would have left
      # half of them on the long wire. With the buffer at their centre
      # (full-8's first ECO), its input read 181 ps at the typical corner at
      # the end of the 542 um wire.
      lassign [$driver getLocation] dx dy
      set xs {}
      set ys {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set cx [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
      set cy [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance > 150 * $dbu && $span < $distance / 2} {
        set far_buffer [odb::dbInst_create $block [$driver getMaster] ${prefix}_far_$changed]
        set far_net [odb::dbNet_create $block ${prefix}_far_net_$changed]
        $far_net setSigType CLOCK
        [$far_buffer findITerm A] connect $net
        [$far_buffer findITerm X] connect $far_net
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $far_net
        }
        $far_buffer setLocation [expr {round(($cx + $dx) / 2)}] [expr {round(($cy + $dy) / 2)}]
        $far_buffer setPlacementStatus PLACED
        puts [format "clock leaf %s: %d loads %.0f um from the driver at %.3f ns, a buffer halfway" \
          [$net getName] [llength $loads] [expr {$distance / $dbu}] $worst]
        incr changed
        continue
      }
      # The half whose centre lies farther from the driver goes to the twin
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

# Clock-network pins over the slew limit at the typical corner
# The clock report judges 150 ps at the typical corner on every pin of the
# clock network, and on full-9's final database five pins read over it, none
# a register clock pin: four on core_clk_tap_5's net, a sg13g2_buf_8 that
# drives 0.231 pF (0.212 pF of wire) out to u_coef_store's unit gate 528 um
# away (166 ps at a delay cell's input), and two chan_prep output gates 835
# and 876 um west of the sg13g2_buf_16 of their group net (156 ps). Both
# were routed so in every run since full-6; the trees' wires are known only
# once routed. The survey (eco_clock_slew.tcl) lists, at the typical corner,
# each net whose network pins read over its limit. A smaller buffer becomes
# sg13g2_buf_16: tap_5's read 129 ps at the delay cell's input with it, on
# full-9's final wires. A sg13g2_buf_16 gets a second sg13g2_buf_16 halfway
# to its far loads (those over half the farthest load's distance), which
# then drives them. Any other driver (a clock gate or a delay cell) is
# reported and left. Register clock pins are left to the step above.
# Returns the number of nets changed.
proc strengthen_clock_network {survey prefix {prefix_root eco_clock_network}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $survey]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines 0 0] ne "limit_ns" || [lindex $lines 1 0] ne "pins_over" || [lindex $lines 2 0] ne "worst_ns"} {
    error "$survey has no limit_ns, pins_over and worst_ns lines"
  }
  set changed 0
  set left 0
  foreach line [lrange $lines 3 end] {
    if {[llength $line] != 6 || [lindex $line 0] ne "net"} {
      error "$survey: unparsed line '$line'"
    }
    lassign $line - name driver_name cell worst pin
    if {$driver_name eq "-"} {
      puts [format "clock network %s from a port at %.3f ns (%s), left" $name $worst $pin]
      incr left
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$survey names net $name, which the database doesn't hold"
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
    if {$driver eq "" || [[$driver getInst] getName] ne $driver_name} {
      error "$survey: net $name is not driven by $driver_name"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $cell] && $cell ne "sg13g2_buf_16"} {
      replace_cell [$inst getName] sg13g2_buf_16
      puts [format "clock network %s: %s at %.3f ns (%s), now sg13g2_buf_16" $name $cell $worst $pin]
      incr changed
      continue
    }
    if {$cell ne "sg13g2_buf_16"} {
      puts [format "clock network %s under %s at %.3f ns (%s), left" $name $cell $worst $pin]
      incr left
      continue
    }
    # A buffer of an earlier round is not stacked on, because each stage
    # sits above loads that the round's repairs see only on estimates
    if {[string match ${prefix_root}* [$inst getName]]} {
      puts [format "clock network %s under an earlier round's buffer at %.3f ns (%s), left" $name $worst $pin]
      incr left
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    if {!$found} {
      error "no position for $driver_name's output"
    }
    set distances {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no position for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend distances [expr {abs($x - $dx) + abs($y - $dy)}]
    }
    set farthest [tcl::mathfunc::max {*}$distances]
    set far {}
    set cx 0.0
    set cy 0.0
    foreach iterm $loads distance $distances {
      if {$distance > $farthest / 2} {
        lappend far $iterm
      }
    }
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      set cx [expr {$cx + double($x) / [llength $far]}]
      set cy [expr {$cy + double($y) / [llength $far]}]
    }
    set stacked 0
    foreach iterm $far {
      if {[string match ${prefix_root}* [[$iterm getInst] getName]]} {
        set stacked 1
      }
    }
    if {$stacked} {
      puts [format "clock network %s drives an earlier round's buffer at %.3f ns (%s), left" $name $worst $pin]
      incr left
      continue
    }
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance <= 150 * $dbu} {
      puts [format "clock network %s: loads within %.0f um of its sg13g2_buf_16 at %.3f ns (%s), left" \
        $name [expr {$distance / $dbu}] $worst $pin]
      incr left
      continue
    }
    set buffer [odb::dbInst_create $block [$inst getMaster] ${prefix}_$changed]
    set buffer_net [odb::dbNet_create $block ${prefix}_net_$changed]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    $buffer setLocation [expr {round(($cx + $dx) / 2)}] [expr {round(($cy + $dy) / 2)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock network %s: %d of %d loads %.0f um from its sg13g2_buf_16 at %.3f ns (%s), a buffer halfway" \
      $name [llength $far] [llength $loads] [expr {$distance / $dbu}] $worst $pin]
    incr changed
  }
  puts "clock networks over [lindex $lines 0 1] ns at the typical corner: [expr {[llength $lines] - 3}] nets, $changed changed, $left left"
  return $changed
}
