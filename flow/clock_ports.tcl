# Port registers near the mean arrival

# Sign-off holds every register on a port path within 0.5 ns of its clock's
# mean arrival at every corner in the functional mode, and within 0.6 ns in
# shift. On full-5's trial database the command registers of chan_prep
# (pending, running, step) sat 0.542 ns late at the slow corner, at the
# bottom of their unit gate's subtree six buffers deep. A register more than
# 0.25 ns late is moved up its own subtree, never above its gate, to the
# first net from which a leaf buffer of its own brings it back to the mean.
# Early ones are left alone, since the tree builds none that far ahead.
#
# Shift-mode port registers count too: on full-6 u_chan_prep.drain[0] read
# +0.630 ns against 0.6 ns in shift, where the reset port reaches the
# asynchronous resets directly. Both modes' sets are taken, the shift set
# with scan_en and scan_mode held at 1 as the shift constraints hold them.
#
# Two other rules were tried on full-7's clock stage and taken out again.
# Moving to the net that promised to bring a register nearest the mean,
# with a lead of 0.15 ns, did not converge (the worst port register went
# +0.380, +0.540 and +0.341 ns in three passes, and one chan_prep net
# reached a fanout of 23), because a net gives less once it carries the new
# buffers. The first net that gains enough, with groups of 8 within 150 um
# and delay cells for groups left early, put 17 buffers on one net of
# chan_prep and left +1.460 ns after the second pass.
set port_lead 0.25
set port_buffer_cell sg13g2_buf_4
set port_buffer_delay 0.2
set port_group_size 8

proc port_registers_now {names} {
  foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] {
    dict set names [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

proc port_registers {} {
  set names [port_registers_now [dict create]]
  set scan [get_ports {scan_en scan_mode}]
  unset_case_analysis $scan
  set_case_analysis 1 $scan
  set names [port_registers_now $names]
  unset_case_analysis $scan
  set_case_analysis 0 $scan
  return $names
}

# Arrival at the slow corner, midway between early and late as sign-off
# and the port budgets count it, by clock and register clock pin
proc port_arrivals {} {
  set ports [port_registers]
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $ports [sta::get_full_name [$pin instance]]] && [dict exists $corners slow]} {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        dict set arrivals $clock $name [sta::time_sta_ui [dict get $corners slow]]
      }
    }
  }
  return $arrivals
}

proc report_port_arrivals {label} {
  dict for {clock registers} [port_arrivals] {
    set mean [mean_clock_arrival $clock slow]
    set worst 0.0
    set worst_name ""
    dict for {name arrival} $registers {
      if {abs($arrival - $mean) > abs($worst)} {
        set worst [expr {$arrival - $mean}]
        set worst_name $name
      }
    }
    puts [format "port registers %s: %s %d, mean %.3f ns, worst %+.3f ns at %s" \
      $label $clock [dict size $registers] $mean $worst $worst_name]
  }
}

# The first net up the register's subtree whose driver input arrives early
# enough, walking through buffers and delay cells and stopping at a gate
proc port_source {iterm excess} {
  set net [$iterm getNet]
  set pin_arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [is_gate $driver] || [$driver findITerm A] eq "NULL"} {
      return ""
    }
    set input [$driver findITerm A]
    set gain [expr {$pin_arrival - [get_property [get_pins [pin_name $input]] arrival_max_rise]}]
    set net [$input getNet]
    if {$gain - $::port_buffer_delay >= $excess} {
      return $net
    }
  }
}

report_port_arrivals before

# Each pass loads the nets that it takes registers to, and so delays the rest
# of their subtrees: on full-6a's clock stage (efb12c6) one pass left
# u_chan_prep.word[1] at +0.394 ns. Passes repeat until no port register is
# late, three at most.
set port_index 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set moves [dict create]
  dict for {clock registers} [port_arrivals] {
    set mean [mean_clock_arrival $clock slow]
    dict for {name arrival} $registers {
      set excess [expr {$arrival - $mean - $port_lead}]
      set inst [$block findInst $name]
      if {$excess <= 0 || [[$inst getMaster] isBlock]} {
        continue
      }
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} {
        continue
      }
      set source [port_source $iterm [expr {$arrival - $mean}]]
      if {$source eq ""} {
        puts "port register $name: no net up its subtree is early enough"
        continue
      }
      dict lappend moves [$source getName] $iterm
    }
  }
  if {![dict size $moves]} {
    break
  }

  # The registers go onto their new nets first and the buffers follow once
  # the parasitics have been estimated again: inserted on a net whose pins were
  # changed directly in the database, a buffer stopped the session with
  # EST-0104 (inconsistent parasitics state).
  set emptied {}
  set groups {}
  dict for {source_name iterms} $moves {
    set source [$block findNet $source_name]
    foreach iterm $iterms {
      lappend emptied [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $source
    }
    for {set first 0} {$first < [llength $iterms]} {incr first $port_group_size} {
      lappend groups $source_name [lrange $iterms $first [expr {$first + $port_group_size - 1}]]
    }
  }
  estimate_parasitics -placement

  foreach {source_name group} $groups {
    clock_buffer [$block findNet $source_name] $group $port_buffer_cell clock_port_$port_index [centroid $group]
    puts "port registers [lmap iterm $group {[$iterm getInst] getName}] now below clock_port_$port_index off $source_name"
    incr port_index
  }

  # Leaf buffers left without loads go
  foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [net_loads $net]] == 0} {
      set driver [driver_of $net]
      if {$driver eq "" || [is_gate $driver] || [$driver findITerm A] eq "NULL"} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
  }
  detailed_placement
  estimate_parasitics -placement
  report_port_arrivals "after pass $pass"
}

# The port buffers' nets get the same slew check as the rest of the tree
strengthen_clock_drivers "after the port moves"
detailed_placement
estimate_parasitics -placement
