# mimo_det: clock edits on routed parasitics, by cell swap only
#
# global_route.tcl sources this file after the first route, once
# read_route_parasitics has annotated the wires, and eco.tcl after its clock
# leaf edits, on the extracted wires. No net is added or changed. In the
# global-route stage a swapped cell keeps its nets' first routes, and a cell
# that the detailed placement then moves is routed again by the incremental
# route; in the ECO the swapped cells are legalized and their nets routed
# again.
#
# Register clock leaves
# Sign-off holds every register clock pin to 150 ps at the typical corner,
# and the ECO gives a stronger driver to each leaf whose register clock pins
# read over 150 ps at the slow corner on extracted wires (eco_clock.tcl).
# On full-7b's global route (02d40cb) six registers of u_coef_store read
# 0.52 ns there, on one leaf of a port subtree whose sg13g2_buf_4 drives
# registers far apart. They are port registers, so a stronger driver moves
# them earlier against the clock's mean, and once that happens in the ECO
# nothing brings them back. The same sizing is therefore made here, ahead
# of the port trim below: each buffer that drives register clock pins over
# 150 ps at the slow corner becomes sg13g2_buf_16. A leaf that is still over
# afterwards is left to the ECO, which can split it.
#
# Port trim
# Sign-off holds every register on a port path within 0.5 ns of its clock's
# mean arrival at every corner in the functional mode (0.6 ns in shift).
# The clock stage places them on placement estimates (clock_ports.tcl),
# which on this block miss the read-back subtree of u_coef_store by 0.3 to
# 0.4 ns against routed wires (runs/full-7.rst). Here the delay cells
# (clock_delay_*) above the worst port register are swapped, one at a time,
# among sg13g2_buf_2 and the three sg13g2_dlygate4sd cells, for the swap
# that brings the worst port register nearest the mean, until all are within
# the target or no swap helps. The specification's section on port
# registers gives the rules and the figures that set them.
set trim_target 0.3
set trim_family {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc trim_is_register_clock {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match sg13g2_slgcp* [$master getName]]
                && ![string match sg13g2_lgcp* [$master getName]]}]
}

proc size_slow_clock_leaves {limit} {
  set block [ord::get_db_block]
  set sized 0
  set over 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [trim_is_register_clock $iterm]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= $limit} {
      continue
    }
    incr over
    set driver [trim_driver $net]
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]
        && [[$driver getMaster] getName] ne "sg13g2_buf_16"} {
      puts [format "clock leaf %s: %.3f ns, %s to sg13g2_buf_16" [$net getName] $worst [[$driver getMaster] getName]]
      trim_swap $driver sg13g2_buf_16
      incr sized
    } else {
      puts [format "clock leaf %s: %.3f ns, left to the ECO" [$net getName] $worst]
    }
  }
  puts "register clock leaves over [format %.3f $limit] ns at the slow corner: $over, $sized sized"
  return $sized
}

# Port registers of both modes, by instance name, with their limit in ns:
# the same sets as the clock stage takes, the shift set with scan_en and
# scan_mode held at 1
proc trim_port_limits {} {
  # Registers only: the endpoints also hold clock-gate enables, antenna
  # diodes and a few cells whose inputs end a path, which are no sinks of
  # the trees.
  set registers [dict create]
  foreach cell [all_registers -cells] {
    if {![string match *lgcp* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set limits [dict create]
  set scan [get_ports {scan_en scan_mode}]
  foreach {value limit} {1 0.6 0 0.5} {
    unset_case_analysis $scan
    set_case_analysis $value $scan
    set cells [concat \
      [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    # Ports that start or end these paths come as the top instance, which
    # has no database instance, and macros are no sinks of the trees.
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [dict exists $registers [get_full_name $cell]]} {
        dict set limits [get_full_name $cell] $limit
      }
    }
  }
  return $limits
}

# Latency of one register clock pin at the slow corner in ns, midway
# between early and late, as sign-off and the port budgets count it
proc trim_latency {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
  return [sta::time_sta_ui [dict get $found $clock slow]]
}

# Register instance names below a clock net, through buffers and gates
proc trim_registers_below {net} {
  set names {}
  set pending [list $net]
  while {[llength $pending]} {
    set branch [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$branch getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } elseif {[trim_is_register_clock $iterm]} {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}

# Delay cells on the clock path above a register
proc trim_chain_cells {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set driver [trim_driver [$iterm getNet]]
    if {$driver eq ""} {
      break
    }
    if {[string match clock_delay_* [$driver getName]]} {
      lappend cells $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
  }
  return $cells
}

# Swaps a cell's master and fails when the swap did not take
proc trim_swap {inst master} {
  replace_cell [$inst getName] $master
  if {[[$inst getMaster] getName] ne $master} {
    error "port trim: [$inst getName] is still [[$inst getMaster] getName] after a swap to $master"
  }
}

# Score of a register: its distance from the mean beyond what the
# functional limit allows, so that a shift-only register counts 0.1 ns less
proc trim_score {offset limit} {
  return [expr {abs($offset) - ($limit - 0.5)}]
}

# Offsets of every port register from its clock's mean at the slow corner:
# {register {clock offset limit pin}}, with the register count of each clock
# in ::trim_counts
proc trim_port_offsets {limits} {
  set offsets [dict create]
  set ::trim_counts [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        set sum [expr {$sum + [dict get $corners slow]}]
        incr count
      }
    }
    if {!$count} {
      continue
    }
    set mean [sta::time_sta_ui [expr {$sum / $count}]]
    dict set ::trim_counts $clock $count
    dict for {pin corners} $pins {
      set name [sta::get_full_name [$pin instance]]
      if {![dict exists $limits $name] || ![dict exists $corners slow]} {
        continue
      }
      set offset [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
      set db_name [[sta::sta_to_db_inst [$pin instance]] getName]
      dict set offsets $db_name [list $clock $offset [dict get $limits $name] $pin]
    }
  }
  # A port register without an arrival at the slow corner can't be judged
  set missing {}
  dict for {name limit} $limits {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || ![dict exists $offsets [[sta::sta_to_db_inst $inst] getName]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "port trim: [llength $missing] port registers have no clock arrival at the slow corner, first [lindex $missing 0]"
  }
  return $offsets
}

# The port register furthest beyond its allowance: {name offset limit}
proc trim_worst {offsets} {
  set worst_score ""
  dict for {name row} $offsets {
    lassign $row clock offset limit
    set score [trim_score $offset $limit]
    if {$worst_score eq "" || $score > $worst_score} {
      set worst_score $score
      set worst [list $name $offset $limit]
    }
  }
  return $worst
}

proc worst_port_offset {} {
  return [trim_worst [trim_port_offsets [trim_port_limits]]]
}

proc trim_port_clocks {target passes} {
  global trim_family
  set block [ord::get_db_block]
  set limits [trim_port_limits]
  set swaps 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set offsets [trim_port_offsets $limits]
    lassign [trim_worst $offsets] worst_name offset limit
    set worst_score [trim_score $offset $limit]
    lassign [dict get $offsets $worst_name] clock offset limit pin
    puts [format "port trim pass %d: %d port registers, worst %s %+.3f ns (limit %.1f ns)" \
      $pass [dict size $offsets] $worst_name $offset $limit]
    if {$worst_score <= $target} {
      break
    }

    # Each swap of each delay cell above the worst register. A swap moves
    # every register below the cell, crossings and unit paths among them,
    # and the setup repairs that follow may only size (the ECO's), so a
    # swap that takes setup more than 50 ps below the present worst, or
    # below -50 ps, is not taken.
    set before [trim_latency $pin $clock]
    set setup_floor [expr {min([sta::worst_slack -max], 0.0) - 0.05}]
    set best ""
    set best_score $worst_score
    set count [dict get $::trim_counts $clock]
    foreach cell [trim_chain_cells [$block findInst $worst_name]] {
      set below [trim_registers_below [[$cell findITerm X] getNet]]
      if {[llength $below] > 0.1 * $count} {
        continue
      }
      set under [dict create]
      foreach name $below {
        dict set under $name 1
      }
      set current [[$cell getMaster] getName]
      foreach option $trim_family {
        if {$option eq $current} {
          continue
        }
        trim_swap $cell $option
        set delta [expr {[trim_latency $pin $clock] - $before}]
        set setup [sta::worst_slack -max]
        trim_swap $cell $current
        if {$setup < $setup_floor} {
          continue
        }
        set shift [expr {$delta * [llength $below] / $count}]
        set score -1.0
        dict for {name row} $offsets {
          lassign $row row_clock row_offset row_limit
          set moved [expr {$row_offset - ($row_clock eq $clock ? $shift : 0.0)}]
          if {[dict exists $under $name]} {
            set moved [expr {$moved + $delta}]
          }
          set score [expr {max($score, [trim_score $moved $row_limit])}]
        }
        if {$score < $best_score - 0.005} {
          set best [list $cell $current $option $delta]
          set best_score $score
        }
      }
    }
    if {$best eq ""} {
      puts "port trim: no swap above $worst_name brings the worst port register nearer"
      break
    }
    lassign $best cell current option delta
    trim_swap $cell $option
    incr swaps
    puts [format "port trim: %s %s to %s, %+.3f ns below it, worst port register expected %.3f ns from the mean (functional terms)" \
      [$cell getName] $current $option $delta $best_score]
  }
  return $swaps
}
