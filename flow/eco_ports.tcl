# mimo_det: port registers brought back towards the mean arrival on the routed database

# Sign-off holds every register on a port path within 0.5 ns (0.6 ns in
# shift) of its clock's mean arrival. The clock stage moves registers more
# than 0.25 ns late up their subtrees on estimated wires, but on full-6
# (1f8e70a) the extracted trees came out 0.17 ns earlier on the whole while
# three registers of u_coef_store.bist_rdata stayed late, at +0.524 ns, and
# in shift u_chan_prep.drain[0] read +0.630 ns. The ECO therefore repeats
# the move on the extracted wires, for the port registers of both modes,
# with the database edited directly as the other clock edits are. Each group
# of up to 8 registers that share a source net gets a sg13g2_buf_4 of its
# own beside them, and a leaf buffer left without loads goes.

proc eco_port_registers {} {
  set names [dict create]
  set scan_ports [get_ports {scan_en scan_mode}]
  foreach value {0 1} {
    set_case_analysis $value $scan_ports
    foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] {
      dict set names [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
      dict set names [get_full_name $cell] 1
    }
  }
  set_case_analysis 0 $scan_ports
  return $names
}

proc eco_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc eco_clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The first net up the register's subtree, through buffers and delay cells
# and never above a clock gate, whose arrival leaves room for a new buffer
proc eco_port_source {iterm excess buffer_delay} {
  set net [$iterm getNet]
  set arrival [get_property [eco_pin $iterm] arrival_max_rise]
  while {1} {
    set driver [eco_clock_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return ""
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    if {$arrival - [get_property [eco_pin $input] arrival_max_rise] - $buffer_delay >= $excess} {
      return $net
    }
  }
}

proc move_late_port_registers {lead prefix} {
  set block [ord::get_db_block]
  set ports [eco_port_registers]
  set buffer_delay 0.2
  set moves [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set mean [mean_clock_arrival $clock slow]
    dict for {pin corners} $pins {
      if {![dict exists $ports [sta::get_full_name [$pin instance]]] || ![dict exists $corners slow]} {
        continue
      }
      set excess [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
      if {$excess <= $lead} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} {
        continue
      }
      set source [eco_port_source $iterm $excess $buffer_delay]
      if {$source eq ""} {
        puts "port register [$inst getName] at +[format %.3f $excess] ns: no net up its subtree is early enough"
        continue
      }
      dict lappend moves [$source getName] $iterm
      puts "port register [$inst getName] at +[format %.3f $excess] ns goes off [$source getName]"
    }
  }

  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set emptied {}
  set index 0
  dict for {source_name iterms} $moves {
    set source [$block findNet $source_name]
    for {set first 0} {$first < [llength $iterms]} {incr first 8} {
      set group [lrange $iterms $first [expr {$first + 7}]]
      set buffer [odb::dbInst_create $block $master ${prefix}_$index]
      set output [odb::dbNet_create $block ${prefix}_net_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $output
      set sx 0.0
      set sy 0.0
      foreach iterm $group {
        lappend emptied [[$iterm getNet] getName]
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x / [llength $group]}]
        set sy [expr {$sy + $y / [llength $group]}]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {round($sx)}] [expr {round($sy)}]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }

  foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [eco_clock_loads $net]] == 0} {
      set driver [eco_clock_driver $net]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
  }
  puts "port registers over [format %.3f $lead] ns: [dict size $moves] source nets, $index buffers"
  return $index
}
