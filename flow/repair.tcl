# Hold repair in both modes and electrical repair on global routes

# The flow reads only the functional constraints. In shift, scan_en and
# scan_mode are high, every flop takes its scan input and the reset
# synchronizers are bypassed, so rst_n and axi_aresetn reach their registers
# as synchronous inputs. On full-3 sign-off found hold -0.074 ns from rst_n
# and removal from axi_aresetn in that mode only.
#
# The shift constraints can't be read here, because the session would keep
# their input delays on the reset ports afterwards (OpenSTA can't unset one
# given against a reference pin), and the functional bound on those ports
# then reads -8.9 ns. We therefore put the shift mode's differences on top
# of the functional constraints and take them off again. Hold sees the same
# checks either way, since both clocks have aligned rising edges in both
# modes. On full-3's global route the shift constraints gave -0.141 ns at
# the fast corner and this gave the same endpoint and slack.
proc enter_shift_mode {} {
  set resets [get_ports {rst_n axi_aresetn}]
  unset_path_exceptions -hold -from $resets
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
  # A second input delay against a reference pin is refused, so the reset
  # ports get theirs once a session. It is a minimum delay only, because
  # with a maximum the functional bound from these ports counted the clock
  # latency and read -2.25 ns on full-3. That bound is then untimed for the
  # rest of the session (it had 5.9 ns to spare there), and hold from the
  # ports is false in the functional mode.
  if {![info exists ::shift_reset_delays]} {
    source /opt/signoff/sdc.tcl
    set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival axi_clk] -min 0.0 [get_ports axi_aresetn]
    set ::shift_reset_delays 1
  }
}

proc leave_shift_mode {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
}

# Hold buffers keep 0.2 ns of setup slack. On full-4's global route the one
# hold buffer of the functional repair (a sg13g2_dlygate4sd3_1, 0.785 ns at
# the slow corner) went onto the bist_en net ahead of a buffer that also
# feeds the R macros' A_MEN and A_WEN, which then read -0.837 ns; the
# registers in u_table_ctrl that wanted it met hold by 0.015 ns without it.
proc repair_hold_modes {margin} {
  repair_timing -hold -hold_margin $margin -setup_margin 0.2
  enter_shift_mode
  repair_timing -hold -hold_margin $margin -setup_margin 0.2
  leave_shift_mode
}

# Estimates on global routes read low on long nets. On full-3 the gate
# enable of u_chan_prep.g_output_gate[6] (a sg13g2_nor2_1 775 um from its
# clock gate) read 2.06 ns here and 2.74 ns extracted, against 2.51 ns, and
# the coefficient-store muxes read 280 fF for 349 fF, against 300 fF. We
# therefore repair to 30% under the slew limit and 25% under the capacitance
# limit. The scan ports are constant under the functional constraints, and
# the resizer skips constant nets, so they are freed for the repair.
proc repair_electrical {} {
  set scan_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $scan_ports
  repair_design -slew_margin 30 -cap_margin 25
  set_case_analysis 0 $scan_ports
}

# Fanout violations, antenna diodes aside
# The timer counts a diode as a load, and sign-off does not: on full-3 it
# passed place26603/X, which drove 6 cells and 7 diodes.
proc fanout_violations {corner report_file} {
  report_check_types -max_fanout -violators -corner $corner > $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set block [ord::get_db_block]
  set count 0
  foreach {line pin limit fanout} [regexp -all -inline -line {^(\S+)\s+(\d+)\s+(\d+)\s.*VIOLATED.*$} $text] {
    set slash [string last / $pin]
    if {$slash < 0} {
      incr count
      continue
    }
    # The report drops the escapes that the database keeps in bus-like
    # names, and a pin that can't be found counts as a violation.
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL"} {
      incr count
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      }
    }
    if {$fanout - $diodes > $limit} {
      incr count
    }
  }
  return $count
}
