# Port registers near the mean arrival

# Sign-off holds every register on a port path within 0.5 ns of its clock's
# mean arrival at every corner in the functional mode, and within 0.6 ns in
# shift. On full-5's trial database the command registers of chan_prep
# (pending, running, step) sat 0.542 ns late at the slow corner, at the
# bottom of their unit gate's subtree six buffers deep. Every port register
# more than 0.15 ns late is given a subtree of its own (below). Early ones
# are left alone, since the tree builds none that far ahead. With 0.25 ns,
# a trial of this step left u_coef_store.bist_rdata[19] at +0.339 ns after
# the repairs, next to the read-back registers that it had moved.
#
# Shift-mode port registers count too: on full-6 u_chan_prep.drain[0] read
# +0.630 ns against 0.6 ns in shift, where the reset port reaches the
# asynchronous resets directly. Both modes' sets are taken, the shift set
# with scan_en and scan_mode held at 1 as the shift constraints hold them.
#
# Two rules that moved registers one net up at a time were tried on full-7's
# clock stage and taken out again. Moving to the net that promised to bring
# a register nearest the mean, with a lead of 0.15 ns, did not converge (the
# worst port register went +0.380, +0.540 and +0.341 ns in three passes,
# and one chan_prep net reached a fanout of 23), because a net gives less
# once it carries the new buffers. The first net that gains enough, with
# groups of 8 within 150 um and delay cells for groups left early, put 17
# buffers on one net of chan_prep and left +1.460 ns after the second pass.
set port_lead 0.15
set port_buffer_cell sg13g2_buf_4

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

# The net right below the register's gate, or below the head cell where the
# register hangs on an ungated head
proc port_anchor {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [is_gate $driver] || [$driver findITerm A] eq "NULL"} {
      return $net
    }
    set input [[$driver findITerm A] getNet]
    if {[lsearch -exact $::trunk_nets $input] >= 0} {
      return $net
    }
    set net $input
  }
}

report_port_arrivals before

# Late port registers get a subtree of their own
# Moving each register up its subtree, as full-6 did, loaded the nets that
# took them and delayed the rest: on full-7's clock stage three passes of it
# left u_chan_prep.form_c[3] at +0.779 ns, after +0.454 and -0.318 ns in the
# passes before. Instead, the late port registers below each anchor net (the
# net right below their gate or ungated head) are taken off their leaves
# together and get one buffer off the anchor, which drives a buffer for each
# group of up to 8 of them. The anchor gains one load, and delay cells ahead
# of the new buffer bring the registers' mean back to the clock's mean. The
# buffer and its delay cells sit beside the anchor's driver: placed at the
# registers' centre on the first run of full-7, they stretched a gate's
# output net across u_coef_store and left u_coef_store.w_valid, which
# stayed behind, at +0.566 ns.
set moves [dict create]
set moved_clock [dict create]
dict for {clock registers} [port_arrivals] {
  set mean [mean_clock_arrival $clock slow]
  dict for {name arrival} $registers {
    set inst [$block findInst $name]
    if {$arrival - $mean <= $port_lead || [[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    set anchor [port_anchor $iterm]
    if {$anchor eq [$iterm getNet]} {
      puts "port register $name: already on its anchor net"
      continue
    }
    dict lappend moves [$anchor getName] $iterm
    dict set moved_clock [$anchor getName] $clock
  }
}

# The registers go onto their anchors first and the buffers follow once the
# parasitics have been estimated again: inserted on a net whose pins were
# changed directly in the database, a buffer stopped the session with
# EST-0104 (inconsistent parasitics state).
set emptied {}
dict for {anchor_name iterms} $moves {
  set anchor [$block findNet $anchor_name]
  foreach iterm $iterms {
    lappend emptied [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $anchor
  }
}
estimate_parasitics -placement

set port_index 0
set port_heads {}
dict for {anchor_name iterms} $moves {
  set anchor [$block findNet $anchor_name]
  set head [clock_buffer $anchor $iterms sg13g2_buf_8 clock_port_$port_index [output_location $anchor]]
  incr port_index
  set groups [split_group $iterms]
  if {[llength $groups] > 1} {
    foreach group $groups {
      clock_buffer $head $group $port_buffer_cell clock_port_$port_index [centroid $group]
      incr port_index
    }
  }
  lappend port_heads $head [dict get $moved_clock $anchor_name] $iterms
  puts "port registers below $anchor_name: [llength $iterms] on a subtree of their own, [llength $groups] groups"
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
# A subtree with more than eight groups is split once more
estimate_parasitics -placement
split_wide_clock_nets clock_port_split
detailed_placement
estimate_parasitics -placement

# Delay ahead of each new subtree, for the mean of its registers
set arrivals [port_arrivals]
foreach {head clock iterms} $port_heads {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if {[dict exists $arrivals $clock $name]} {
      set sum [expr {$sum + [dict get $arrivals $clock $name]}]
      incr count
    }
  }
  if {!$count} {
    continue
  }
  set early [expr {[mean_clock_arrival $clock slow] - $sum / $count}]
  set buffer [driver_of $head]
  if {$early > 0.1} {
    set input [$buffer findITerm A]
    delay_chain [$input getNet] [list $input] $early [output_location [$input getNet]]
  }
  puts [format "port subtree %s: %d registers %.3f ns early before its delay cells" [$buffer getName] $count $early]
}
detailed_placement
estimate_parasitics -placement
report_port_arrivals "after the port subtrees"

# The port buffers' nets get the same slew check as the rest of the tree
strengthen_clock_drivers "after the port moves"
detailed_placement
estimate_parasitics -placement
