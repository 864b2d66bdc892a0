# Port registers near the mean arrival

# Sign-off holds every register on a port path within 0.5 ns of its clock's
# mean arrival at every corner in the functional mode, and within 0.6 ns in
# shift. On full-5's trial database the command registers of chan_prep
# (pending, running, step) sat 0.542 ns late at the slow corner, at the
# bottom of their unit gate's subtree six buffers deep. A register late by
# more than the lead below is moved up its own subtree, never above its
# gate, to the first net from which a leaf buffer of its own brings it back
# to the mean. Early ones are left alone, since the tree builds none that
# far ahead.
#
# The lead was 0.25 ns on full-6 (7cf85ea), half the limit. Its worst port
# register, u_coef_store.bist_rdata[23], stayed at +0.244 ns on estimated
# wires and read +0.524 ns at sign-off, because extraction made the tap net
# above its gate slower than estimated (975 x 503 um, 400 ps at its far
# pins, see the long nets in clock_tree.tcl). The lead is 0.15 ns, which
# leaves 0.35 ns for the estimate's error.
#
# Shift-mode port registers count too: on full-6 u_chan_prep.drain[0] read
# +0.630 ns against 0.6 ns in shift, where the reset port reaches the
# asynchronous resets directly. Both modes' sets are taken, the shift set
# with scan_en and scan_mode held at 1 as the shift constraints hold them.
set port_lead 0.15
set port_buffer_cell sg13g2_buf_4
set port_buffer_delay 0.2

# Groups of up to 8 registers within 150 um share a buffer. Taken eight at a
# time in list order on the first run of full-7's clock stage, a group
# spread over chan_prep came out 0.35 ns later than the move expected
# (u_chan_prep.form_f[0] at +0.353 ns).
set port_group_span 150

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

# The first net up the register's subtree, walking through buffers and
# delay cells and stopping at a gate, from which a leaf buffer of its own
# brings the register to the mean or ahead of it, or else the highest net
# below the gate if that gains anything. Where a delay cell on the way makes
# the register early, delay cells ahead of its new buffer take it back to
# the mean (below).
proc port_source {iterm excess} {
  set net [$iterm getNet]
  set pin_arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  set best ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [is_gate $driver] || [$driver findITerm A] eq "NULL"} {
      return $best
    }
    set input [$driver findITerm A]
    set gain [expr {$pin_arrival - [get_property [get_pins [pin_name $input]] arrival_max_rise]}]
    set net [$input getNet]
    if {$gain - $::port_buffer_delay > 0.05} {
      set best $net
    }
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
        puts "port register $name: no net up its subtree brings it nearer the mean"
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
    foreach group [split_span $iterms $port_group_span] {
      lappend groups $source_name $group
    }
  }
  estimate_parasitics -placement

  set placed {}
  foreach {source_name group} $groups {
    set location [centroid $group]
    set output [clock_buffer [$block findNet $source_name] $group $port_buffer_cell clock_port_$port_index $location]
    lappend placed $output $location $group
    puts "port registers [lmap iterm $group {[$iterm getInst] getName}] now below clock_port_$port_index off $source_name"
    incr port_index
  }
  estimate_parasitics -placement

  # Early groups
  # On the first runs of full-7's clock stage, nets chosen for the gain they
  # promised gave 0.35 ns less once loaded (u_chan_prep.form_f[0] at
  # +0.353 ns), and a net that gains enough can lie above a 0.6 ns delay
  # cell (u_table_ctrl.entry_q came out 0.468 ns early). Each new buffer
  # whose registers now come more than 0.1 ns early gets delay cells ahead
  # of it for the difference, rounded to the nearest cell.
  set arrivals [port_arrivals]
  set means [dict create]
  foreach clock [dict keys $arrivals] {
    dict set means $clock [mean_clock_arrival $clock slow]
  }
  set chained 0
  foreach {output location group} $placed {
    set sum 0.0
    set count 0
    dict for {clock registers} $arrivals {
      foreach iterm $group {
        set name [[$iterm getInst] getName]
        if {[dict exists $registers $name]} {
          set sum [expr {$sum + [dict get $registers $name] - [dict get $means $clock]}]
          incr count
        }
      }
    }
    if {!$count} {
      continue
    }
    set early [expr {-$sum / $count}]
    if {$early > 0.1} {
      set buffer [driver_of $output]
      set input [$buffer findITerm A]
      delay_chain [$input getNet] [list $input] $early $location
      incr chained
    }
  }
  puts "port buffers given delay cells: $chained"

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
