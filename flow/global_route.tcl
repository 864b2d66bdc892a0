# mimo_det global routing, repair on routed parasitics and antenna repair
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco_drivers.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] macro_diode_room.tcl]

set ::clock_tree_built 1
open_stage cts

# Parasitics on the global routes
# Within a gcell the global route has no wire, and its estimate from the
# gcell centres read 1.9 times the extracted capacitance on nets under 5 fF
# and 1.2 times from 5 to 20 fF, against 1.0 above 50 fF (full-5's trial
# database, global route of f04e11d against its extraction). The placement
# estimate came within 3% below 50 fF but read long nets short. Setup slack
# read 0.27 ns worse than extracted on average and 0.25 ns at the worst
# endpoint, so the stage repaired against paths that weren't there. Nets
# under 20 fF at nominal capacitance therefore take the placement estimate
# and the rest their global routes, which read slack 0.01 ns from extracted
# on average on that database (runs/full-6.rst). The global-route estimate
# is made last, so that the resizer keeps routing the nets that it changes
# and estimates them from their new routes.
set short_net_limit 0.02
set merge_script [file join [file dirname [info script]] merge_spef.py]
proc read_route_parasitics {} {
  global capacitance_scale short_net_limit merge_script
  set dir [stage_dir global_route]
  set route [file join $dir route.spef]
  set placement [file join $dir placement.spef]
  estimate_parasitics -placement -spef_file $placement
  estimate_parasitics -global_routing -spef_file $route
  dict for {corner scale} $capacitance_scale {
    set merged [file join $dir merged_$corner.spef]
    exec python3 $merge_script \
      [file rootname $placement]_$corner.spef [file rootname $route]_$corner.spef \
      [expr {$short_net_limit * $scale}] $merged
    read_spef -corner $corner $merged
  }
}
set dir [stage_dir global_route]
file delete -force [file join $dir figures.txt]

# Rebuffer chains
# On the placed block 304 chain cells cost a lane path 0.74 ns (WNS -1.20 ns
# with them, -0.46 ns without), and the clock stage's repair leaves more.
remove_rebuffer_chains

# Antenna diodes at the macros
# The placement stages gave each macro data input and each gate that a macro
# drives a diode of its own (macro_diodes.tcl). The macro clock inputs get
# theirs here, on the tree's leaf nets, and since the clock stage's repairs
# can put buffers on the other nets, the diodes that the new nets lack go in
# too, before the first route, legalized and joined to the supplies. A gate
# with no free site within reach gets room first (macro_diode_room.tcl).
make_macro_diode_room {input clock sink} 3
place_macro_diodes macro_diode
detailed_placement
supply_connect

# Layer adjustments
# Metal2 gives up the most capacity, since detailed routing slows most where
# it is crowded. On full-3's clock tree, 0.65 on Metal2, 0.35 on Metal3 and
# 0.15 above routed without overflow after 14 extra iterations, with a fifth
# less demand on Metal2 than 0.5, 0.25 and 0.1. With 0.5 on Metal3 the router
# still overflowed after its 50 extra iterations. On full-4's first global
# route 0.35 left 26 gcells one or two horizontal tracks over at the east
# mouth of the W channel, where the read registers now sit at the macro pins,
# so Metal3 went back to 0.25. With 0.65 and 0.25, full-5's repairs left one
# gcell one horizontal track over at that mouth and one vertical track over
# at x 1,555 um (commits f04e11d and 08eaa59, where a complete second route
# left the same two), so Metal2 went to 0.6 and Metal3 to 0.2. With those,
# full-6a's repairs left three gcells one horizontal track over at and just
# east of the mouth (efb12c6), so Metal3 is at 0.15. Keeping 40% of Metal3
# and Metal5 free at the mouth for the first route instead kept the router
# in its congestion iterations for over 15 minutes (390fd74), since the
# channel's horizontal wires must all leave through the mouth.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Clock layers
# Clock nets are routed on Metal4 and Metal5, where the tree's wire
# estimates already put them. Left on every layer, the clock port's net read
# 0.32 ns to the core root buffer on full-3's global routes and 0.10 ns
# extracted, which made hold at the macro data pins look 0.18 ns better here
# than at sign-off (+0.13 ns against -0.046 ns at A_DIN[37] of
# u_coef_store.g_table[1].u_w1). On Metal4 and Metal5 it read 0.16 ns.
set_routing_layers -signal [lindex $signal_layers 1]-[lindex $signal_layers end] -clock Metal4-Metal5

# Overflow
# The router's final congestion report counts the overflow of each layer
# after layer assignment, and that is the figure that the stage and the
# routing gate judge. The congestion report file lists the edges of the
# router's two-dimensional grid that stay over after its extra iterations,
# and those need not be over on any layer. On full-7b's global route (02d40cb)
# the file listed two edges one horizontal track over (capacity 22 and 24
# at x 1,318 um, y 1,426 and 144 um), where a complete route of the same
# database read no overflow on any layer. The two edges kept capacities of
# 22 and 24 with the Metal3 and Metal5 adjustments at 0.15, 0.10 and 0, so
# they don't follow the layers' tracks. Both figures are written, and the
# file stays with the stage.
proc route_with_overflow {args} {
  tee -variable output [list global_route {*}$args -verbose]
  set total ""
  foreach line [split $output \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical sum]} {
      set total $sum
    }
  }
  if {$total eq ""} {
    error "global routing wrote no final congestion report"
  }
  set ::route_overflow $total
  return $total
}

# Route
# Congestion is allowed so that the map and the report are written, and the
# stage then fails on any overflow.
set congestion_report [file join $dir congestion.rpt]
file delete -force $congestion_report
route_with_overflow -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion_report

# The congestion map is filled only once the layout has been drawn, so a
# picture is saved ahead of the dump.
save_image -width 1000 [file join $dir routed.png]
gui::dump_heatmap Routing [file join $dir congestion.csv]
if {$route_overflow > 0} {
  error "global routing overflows by $route_overflow tracks, see $congestion_report"
}

# Repair on routed parasitics
# The port delays are set against the register nearest the mean arrival,
# which is chosen when the constraints are read, so they are read again
# once the parasitics are in.
# The incremental routes after each repair allow congestion too: an overflow
# that is left at the end goes into the figures, and the routing gate refuses
# it. On the first trial of the new clock trees one gcell at the mouth of the
# W channel read 26 tracks of 25 after the electrical repair and stopped the
# stage.
read_route_parasitics
source [file join [file dirname [info script]] clock_trim.tcl]
# The swaps, kept or tried and undone, leave the estimator's parasitics
# state behind the database, and the constraints read next stopped with
# EST-0104 (inconsistent parasitics state) on the first run of the trim, so
# the parasitics are read again.
size_slow_clock_leaves 0.15
trim_port_clocks $trim_target 12
read_route_parasitics
read_sdc $func_sdc
repair_electrical
global_route -start_incremental
detailed_placement
route_with_overflow -end_incremental -allow_congestion -congestion_report_file $congestion_report

read_route_parasitics
repair_timing -setup -repair_tns 100
# In full-3 this repair left a chain of 48 sg13g2_buf_1 rebuffer cells
# (6.4 ns) on what became the worst path once hold was repaired, and the
# stage ended at -2.009 ns after -1.148 ns. Chains are taken out, and the
# setup repair that follows only sizes, so that it builds none again.
remove_rebuffer_chains

# Sizing aims 0.25 ns above 0, because detailed routing and extraction moved
# setup by -0.143 ns on full-10 and by -0.172 ns on a second routing of its
# commit. With 0.15 ns the lanes' paths ended the stage at +0.15 ns, at the
# margin, for 0.02% more cell area (trial T2 on full-10's placement).
set route_setup_margin 0.25
repair_timing -setup -repair_tns 100 -skip_buffering -setup_margin $route_setup_margin

# Weak drivers of long wires
# Setup repair left a sg13g2_nor3_2 driving 0.123 pF towards the R macros'
# enables, at a slew of 1.22 ns and 0.98 ns of delay (full-5, commit
# f04e11d: setup -0.313 ns at A_MEN of table A's R macro). The ECO's driver
# strengthening (eco_drivers.tcl) puts a strong buffer beside such a driver
# on a failing path, and sizing follows.
if {[strengthen_slow_drivers 0.5 1.2 0.5 route_drive] > 0} {
  read_route_parasitics
  repair_timing -setup -repair_tns 100 -skip_buffering -setup_margin $route_setup_margin
}

# Antennas
# Diodes go in before hold repair, so that the last repairs below see them.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20

# The diodes and jumpers change the database outside the repair commands,
# and on full-7's first global route the hold repair below then stopped with
# EST-0104 (inconsistent parasitics state), so the parasitics are read again.
read_route_parasitics

# Hold
# Hold buffers keep 0.2 ns of setup slack first (repair.tcl), which on
# full-5's global route at f04e11d left -0.045 ns at the fast corner in
# both modes (u_chan_prep.h10_re). What remains below 0 is then repaired
# without that margin. On full-5 at 08eaa59 and 9fbed5f that pass inserted
# nothing, and -0.038 and -0.050 ns stayed on crossings from u_axil_regs
# into u_chan_prep with several nanoseconds of setup to spare on their own
# paths (RSZ-0064). That last pass is therefore allowed to spend setup
# slack, and the figures below show any that it spends.
repair_hold_modes 0.1
repair_timing -hold -hold_margin 0.0 -allow_setup_violations
enter_shift_mode
repair_timing -hold -hold_margin 0.0 -allow_setup_violations
leave_shift_mode
repair_electrical
global_route -start_incremental
detailed_placement
route_with_overflow -end_incremental -allow_congestion -congestion_report_file $congestion_report

# Last repairs
# The incremental route after hold repair and the antenna diodes moved
# full-6a's figures (efb12c6) from setup +0.001 and hold +0.010 ns to
# -0.054 and -0.020 ns. What the last route leaves under +0.1 ns of setup or
# under 0 of hold is repaired once
# more, by sizing and by hold buffers with 0.03 ns of margin, and routed
# again, twice at most.
proc worst_hold {} {
  set worst [sta::worst_slack -min]
  enter_shift_mode
  set worst [expr {min($worst, [sta::worst_slack -min])}]
  leave_shift_mode
  return $worst
}

for {set pass 1} {$pass <= 2} {incr pass} {
  read_route_parasitics
  set setup [sta::worst_slack -max]
  set hold [worst_hold]
  puts [format "last repairs, pass %d: setup %.3f ns, hold %.3f ns" $pass $setup $hold]
  if {$setup >= 0.1 && $hold >= 0.0} {
    break
  }
  repair_timing -setup -repair_tns 100 -skip_buffering -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin 0.03
  enter_shift_mode
  repair_timing -hold -hold_margin 0.03
  leave_shift_mode
  global_route -start_incremental
  detailed_placement
  route_with_overflow -end_incremental -allow_congestion -congestion_report_file $congestion_report
}

# The repairs above can put buffers on the macros' nets, so the diodes that
# the new nets lack go in now and are routed.
global_route -start_incremental
make_macro_diode_room {input clock sink} 3
if {[place_macro_diodes macro_diode] > 0} {
  detailed_placement
}
route_with_overflow -end_incremental -allow_congestion -congestion_report_file $congestion_report
set farthest_diode [check_macro_diodes]

check_placement
supply_connect
check_antennas -report_file [file join $dir antennas.txt]

# Figures
# Detailed routing starts only when these are clean (see detail_route.tcl).
# An overflow after repair is recorded rather than stopped on, so that the
# database can be looked at.
read_route_parasitics
report_stage global_route 0
set edges 0
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  set report [open $congestion_report]
  set edges [regexp -all -line {^violation type} [read $report]]
  close $report
}
lassign [worst_port_offset] port_name port_offset port_limit
set figures [open [file join $dir figures.txt] a]
puts $figures [format "%-20s %d" overflow_tracks $route_overflow]
puts $figures [format "%-20s %d" overflow_2d_edges $edges]
puts $figures [format "%-20s %+.3f" port_offset_ns $port_offset]
puts $figures [format "%-20s %s" port_offset_at $port_name]
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[macro_diode_is_diode $inst]} {
    incr diodes
  }
}
puts $figures [format "%-20s %d" antenna_diodes $diodes]
puts $figures [format "%-20s %.1f" diode_input_um [dict get $farthest_diode input]]
puts $figures [format "%-20s %.1f" diode_gate_um [dict get $farthest_diode sink]]
puts $figures [format "%-20s %.3f" hold_wns_slow_ns [sta::worst_slack -min -corner slow]]
enter_shift_mode
puts $figures [format "%-20s %.3f" shift_hold_slow_ns [sta::worst_slack -min -corner slow]]
puts $figures [format "%-20s %.3f" shift_hold_fast_ns [sta::worst_slack -min -corner fast]]
leave_shift_mode
foreach corner {slow fast} {
  foreach {name check} {slew -max_slew capacitance -max_capacitance} {
    set electrical [file join $dir ${name}_$corner.txt]
    report_check_types $check -violators -corner $corner > $electrical
    set report [open $electrical]
    puts $figures [format "%-20s %d" ${name}_$corner [regexp -all {VIOLATED} [read $report]]]
    close $report
  }
  puts $figures [format "%-20s %d" fanout_$corner [fanout_violations $corner [file join $dir fanout_$corner.txt]]]
}
close $figures
save_stage global_route
