# mimo_det timing ECO on the routed database
source [file join [file dirname [info script]] lib.tcl]
set threads $route_threads
source [file join [file dirname [info script]] eco_open.tcl]
source [file join [file dirname [info script]] clock_split.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
source [file join [file dirname [info script]] eco_drivers.tcl]
source [file join [file dirname [info script]] macro_metal.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] macro_diode_room.tcl]
set flow_dir [file dirname [file normalize [info script]]]

set ::clock_tree_built 1
set dir [stage_dir eco]

# Rounds
# The setup repair below times the nets that it changes on placement
# estimates until they are routed, and once routed and extracted they can
# read worse: on full-8 the first round ended at +0.101 ns in its session
# and at -0.106 ns on its own extraction, on two endpoints in lane 1. When a
# round's extracted timing misses setup or hold, the next round opens that
# round's database and extraction and repairs again, without the clock
# leaf edits, which the first round has made; three rounds at most (a round
# under +0.05 ns of setup goes on too, see the end of this script). A second
# round with the first round's setup margin of 0.1 ns ended at +0.101 ns in
# its session and at -0.013 ns extracted (a trial on full-8's ECO database),
# so every round aims 0.2 ns above 0. Each round's figures, database and
# extraction are kept (roundN_*), and the stage ends on its best round (see
# Best round at the end).
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_rounds 3
set setup_margin 0.2
set round_files {eco.txt figures.txt electrical.txt setup_paths.txt setup_endpoints.txt hold_paths.txt clock_network_typ.txt clock_network_typ_after.txt}
if {$eco_round == 1} {
  set source_stage detail_route
  file delete {*}[glob -nocomplain -directory $dir round*_* kept_round.txt]
} else {
  set source_stage eco
  foreach name $round_files {
    if {[file exists [file join $dir $name]]} {
      file rename -force [file join $dir $name] [file join $dir round[expr {$eco_round - 1}]_$name]
    }
  }
  foreach name [list $design.odb $design.spef] {
    file copy -force [file join $dir $name] [file join $dir round[expr {$eco_round - 1}]_$name]
  }
}
open_stage_unconstrained $source_stage
set block [ord::get_db_block]

# Extracted parasitics
# We read the SPEF that the routing stage wrote from this same database.
# Extraction in this session would reorder every wire and drop the router's
# patches, and the router then stops with DRT-1010 on wires that turn into an
# off-grid pin (822 nets on the route trial).
set routed_db [file join $build $source_stage $design.odb]
set spef [file join $build $source_stage $design.spef]
if {![file exists $spef] || [file mtime $spef] < [file mtime $routed_db]} {
  error "$spef is missing or older than $routed_db"
}
# Placement estimates first, so that a net that an edit changes is estimated
# again from the placement instead of losing its wire: read after them, the
# SPEF gives every other net its extracted values. Without the estimates
# the resizer read no wire on changed nets (EST-0027) and could not buffer
# (RSZ-0075); with them, on full-2's ECO database, 126 strengthened drivers
# left no slew or capacitance violation in the session, where without them
# the extracted long wire stayed on the driver's side.
estimate_parasitics -placement
read_parasitics $spef
read_sdc $func_sdc
set shift_sdc [file join [file dirname $func_sdc] mimo_det_shift.sdc]

proc slack_figures {} {
  return [list \
    [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] \
    [sta::total_negative_slack -min -corner fast]]
}
set before [slack_figures]
puts [format "before ECO: setup %.3f ns (TNS %.1f), hold %.3f ns (TNS %.2f)" {*}$before]

proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr count
    }
  }
  return $count
}
set unrouted [unrouted_nets]

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Macro metal
# The power-grid stage closes Metal4 over the SRAMs and the Metal5 tracks
# beside their edges. A database built before it did gets them here, ahead
# of the global router so that it counts them too. No wire of full-3's
# routed database lies on them.
puts "SRAM obstructions on Metal4 and Metal5: [close_macro_metal]"

# Repair
# The global router follows every edit from here on and takes the wires off
# each net whose pins change. Its layer adjustments are cleared, because the
# existing wires already take their own tracks. Buffer removal is left out,
# because merging two nets that have detailed wires and no global route can
# stop the router (GRT-703).
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental

# Scan enable and scan mode are constant under the functional constraints,
# so the resizer leaves their trees alone, and on full-2's extracted wires
# sign-off found slews near 3 ns at their pins (fanout43579 into SCE pins
# and gates). They are freed for the electrical repair.
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
repair_design
set_case_analysis 0 $scan_ports

# The clock edits below work on the database directly. The resizer takes
# them in its parasitics only once it has run in this session: on full-3,
# where no clock net needed splitting by insert_buffer first, the first
# repair after them stopped with EST-0104 (inconsistent parasitics state).
#
# Antenna diodes that routing put on clock nets count as loads, and took one
# leaf net of full-2 to a fanout of 10 (limit 8).
#
# The register clock's delay is set in the clock stage by the crossings'
# hold and setup (clock_tree.tcl), and the offset between the two trees'
# means is reported, not judged. The ECO therefore leaves that delay alone:
# its former rebalancing looked for the axi_delay chain of the earlier tree
# and stopped the ECO on full-5's trial route, whose tree has none.
#
# The clock network's other pins are judged at the typical corner, which
# this session doesn't load, so a session of its own lists the nets over
# the limit on the routed stage's wires (eco_clock_slew.tcl). Its bound is
# 20 ps inside the clock report's 150 ps, for the wires that the ECO routes
# again: on full-9's final wires core_clk_tap_5's net read 129 ps with the
# stronger driver, against 166 ps before.
proc clock_network_survey {db spef out limit} {
  global flow_dir
  set ::env(SLEW_DB) $db
  set ::env(SLEW_SPEF) $spef
  set ::env(SLEW_OUT) $out
  set ::env(SLEW_LIMIT_NS) $limit
  exec openroad -exit -no_init [file join $flow_dir eco_clock_slew.tcl] >@ stdout 2>@ stderr
  set channel [open $out]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set pins_over [lindex $lines 1 1]
  set worst [lindex $lines 2 1]
  if {![string is integer -strict $pins_over] || ![string is double -strict $worst]} {
    error "$out has no pins_over and worst_ns lines"
  }
  # Nets that a later round can still change: those under a buffer
  set open_nets 0
  foreach line [lrange $lines 3 end] {
    if {[string match sg13g2_buf_* [lindex $line 3]]} {
      incr open_nets
    }
  }
  return [list $pins_over $worst $open_nets]
}
#
# Every round surveys its source's wires ahead of its repairs, because the
# reroutes of one round move clock wires too: on a second routing of commit
# 3291883, whose survey ran in the first round only, the worst pin read
# 149 ps on the final database. No clock edit of the ECO follows the round's
# repairs. After the first round a net is only given a stronger buffer, or a
# halfway buffer where none of an earlier round drives or loads it.
set survey [file join $dir clock_network_typ.txt]
clock_network_survey $routed_db $spef $survey 0.130
set clock_changed [strengthen_clock_network $survey eco_clock_network_$eco_round]
if {$eco_round == 1} {
  incr clock_changed [split_wide_clock_nets eco_clock_split]
  incr clock_changed [strengthen_slow_clock_leaves 0.15 eco_clock_twin]
}

repair_design
if {$clock_changed > 0} {
  read_sdc $func_sdc
}
puts [format "after the clock edits: setup %.3f ns (TNS %.1f), hold %.3f ns (TNS %.2f)" {*}[slack_figures]]

# Port registers
# The global route trims the delay cells above late port registers on its
# own parasitics (clock_trim.tcl). The trim runs again here on the extracted
# wires that sign-off reads, after the leaf edits above, which move their
# registers earlier, and ahead of the repairs, which see its result.
# The resizer runs once more after any swap, so that its parasitics follow
# them (see EST-0104 above and in global_route.tcl).
source [file join [file dirname [info script]] clock_trim.tcl]
# The port delays count from the register nearest the mean, chosen when the
# constraints are read, and a swap can move that register, so the functional
# constraints are read again after one.
# The extracted wires read what sign-off reads (within 10 ps on full-6), so
# the target here is 0.4 ns, 0.1 ns inside the limit for the wires that the
# ECO routes again. Each swap tried marks the cell's nets for routing again,
# even when it is undone: on full-6's routed database a target of 0.3 ns
# went on to a fourth pass that tried every cell above a register it could
# not help, and the router's second route after the antenna repair then
# needed 21 iterations to clear one Metal2 short between two clock nets.
set eco_trim_target 0.4
if {[trim_port_clocks $eco_trim_target 12] > 0} {
  repair_design
  read_sdc $func_sdc
}
lassign [worst_port_offset] port_name port_offset port_limit
puts [format "port registers after the trim: worst %s %+.3f ns (limit %.1f ns)" $port_name $port_offset $port_limit]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
# Setup repair only sizes here. With the placement estimates it can buffer,
# and on full-2's ECO trial it strung 40 sg13g2_buf_1 rebuffer cells on one
# path, which read -1.80 ns once routed and extracted (-0.774 ns without).
# Long nets get their drivers below instead.
# The changed nets are timed on placement estimates until they are routed.
# On full-6 (c4d22c2) the repair stopped at +0.002 ns and the rerouted
# nets read -0.047 ns once extracted, so it aims above 0 (see Rounds).
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_buffering -setup_margin $setup_margin
if {[strengthen_slow_drivers 0.5 1.2 0.5 eco_drive] > 0} {
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_buffering -setup_margin $setup_margin
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
}
# A path that sizing can't bring to the margin may take buffers, on its worst
# endpoints only and at most 0.1% of the cells. Release 1.2 allowed it from
# the second round on, and its first rounds gained 10 to 18 ps (full-10 and
# trial T3: -0.121 to -0.103 and -0.111 ns), its second rounds 70 to 100 ps.
# On full-8's ECO database the path that was left runs through
# sg13g2_a221oi_1 gates (the kit has no stronger a221oi) that drive three
# loads at 0.51 ns of slew, and a second and third round of sizing alone
# read -0.013 and -0.073 ns once extracted (trials on that database).
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -repair_tns 0 -skip_buffer_removal -setup_margin $setup_margin -max_buffer_percent 0.1
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
}
puts [format "after the functional repair: setup %.3f ns (TNS %.1f), hold %.3f ns (TNS %.2f)" {*}[slack_figures]]

# Shift mode
# The flow repairs hold in the functional mode only. With scan_mode high the
# reset synchronizers are bypassed, and on full-2 sign-off found hold
# -0.106 ns from rst_n and removal -0.103 ns from axi_aresetn at the fast
# corner. Hold is repaired once more under the shift constraints, and the
# functional constraints are read again; they set every value that the
# shift constraints set, except the reset inputs' exceptions, which go first.
set resets [get_ports {rst_n axi_aresetn}]
unset_path_exceptions -setup -from $resets
unset_path_exceptions -hold -from $resets
read_sdc $shift_sdc
report_checks -path_delay min -from $resets -corner fast -format end
set shift_before [list [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
puts [format "shift mode before repair: hold %.3f ns (TNS %.2f)" {*}$shift_before]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
set shift_after [list [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
puts [format "shift mode after repair: hold %.3f ns (TNS %.2f)" {*}$shift_after]
# Nothing below reads timing in this session: reading the functional
# constraints again would leave the shift mode's input delays on rst_n and
# axi_aresetn, which they don't set and OpenSTA can't unset, since each was
# given against a reference pin (seen as setup -8.6 ns on the full-2 trial).

# Antenna diodes at the macros: the nets that the repairs above gave a macro
# or a gate behind a macro get theirs (macro_diodes.tcl). They count as new
# cells below. A gate with no free site within reach gets room first
# (macro_diode_room.tcl).
make_macro_diode_room {input clock sink} 3
place_macro_diodes eco${eco_round}_macro_diode

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO: [dict size $changed] cells new or resized, $removed removed"

# Legalize
# Only new and resized cells may move. The others are locked for the
# legalizer and released afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets that the source stage left with router violations lose their wires
# and are routed afresh. Flow run full-14's detailed route left eight Metal4
# shorts at table B's R macro's north edge on the net to its A_DIN[17], and
# the ECO's router, which starts from the existing wires, still had two on
# that net after 57 iterations.
set source_drc [file join $build $source_stage drc.rpt]
set violating {}
if {[file exists $source_drc]} {
  set channel [open $source_drc]
  foreach line [split [read $channel] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ne "VDD" && $name ne "VSS"} {
        dict set violating $name 1
      }
    }
  }
  close $channel
}
foreach name [dict keys $violating] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$source_drc names net $name, which the database doesn't hold"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets with router violations routed afresh: [dict size $violating]"

# Trial: Metal4 closed in a band 0.6 um deep inside each R macro's pin edge,
# where the via pads of wires on the edge track landed on full-14
set metal4 [[ord::get_db_tech] findLayer Metal4]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $r_macro} {
    continue
  }
  set box [$inst getBBox]
  set depth [expr {round(0.6 * $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] - $depth}]
    set y1 [$box yMax]
  } else {
    set y0 [$box yMin]
    set y1 [expr {[$box yMin] + $depth}]
  }
  odb::dbObstruction_create $block $metal4 [$box xMin] $y0 [$box xMax] $y1
  puts "Metal4 band inside [$inst getName]'s pin edge: $y0 to $y1"
}

# Guides for the changed nets
# Congestion is allowed, or the router would take the wires off every net
# that crosses a full gcell and route them all again.
set congestion_report [file join $dir congestion.rpt]
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
supply_connect

set rerouted [expr {[unrouted_nets] - $unrouted}]
puts "ECO: $rerouted nets to route"

# Route
# The router keeps every net that still has its wires through its first
# passes and routes only the others.
set drc_report [file join $dir drc.rpt]
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1

# Antennas
for {set round 0} {$round < 3 && [check_antennas -report_file [file join $dir antennas.txt]]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  supply_connect
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
}
check_placement
check_macro_diodes

# Figures before the ECO and the router's result, one value a line
set violations [drt::detailed_route_num_drvs]
set report [open [file join $dir eco.txt] w]
foreach name {setup_wns_before_ns setup_tns_before_ns hold_wns_before_ns hold_tns_before_ns} value $before {
  puts $report [format "%-22s %.3f" $name $value]
}
foreach name {shift_hold_wns_before_ns shift_hold_tns_before_ns} value $shift_before {
  puts $report [format "%-22s %.3f" $name $value]
}
foreach name {shift_hold_wns_repaired_ns shift_hold_tns_repaired_ns} value $shift_after {
  puts $report [format "%-22s %.3f" $name $value]
}
puts $report [format "%-22s %d" cells_changed [dict size $changed]]
puts $report [format "%-22s %d" nets_rerouted $rerouted]
puts $report [format "%-22s %d" drc_violations $violations]
close $report
if {$violations > 0} {
  error "ECO routing left $violations violations, see $drc_report"
}
save_stage eco

# Extraction, after saving for the same reason as above
set spef [file join $dir $design.spef]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef

# Timing on the extracted wires, in a session with the functional
# constraints alone
exec openroad -exit -no_init [file join $flow_dir eco_report.tcl] >@ stdout 2>@ stderr

# The clock network at the typical corner on the extraction, against 140 ps,
# which keeps 10 ps inside the clock report's 150 ps
lassign [clock_network_survey [file join $dir $design.odb] $spef \
  [file join $dir clock_network_typ_after.txt] 0.140] pins_over worst_clock open_nets
set report [open [file join $dir eco.txt] a]
puts $report [format "%-22s %d" eco_round $eco_round]
puts $report [format "%-22s %d" clock_pins_over_typ $pins_over]
puts $report [format "%-22s %.3f" clock_worst_typ_ns $worst_clock]
puts $report [format "%-22s %d" clock_nets_open_typ $open_nets]
close $report
puts "clock network after round $eco_round at the typical corner: $pins_over pins over 0.140 ns, worst [format %.3f $worst_clock] ns, $open_nets nets under a buffer over"

# The next round where this one missed a target on its extraction
# Setup must end at +0.05 ns at sign-off, and the flow's extraction agrees
# with sign-off within 5 ps (run flow-io), so a round under +0.055 ns goes on.
# So does one that leaves a pin over 140 ps on a net under a buffer, which the
# next round can change; pins under a clock gate or a delay cell are only
# recorded. A second routing of commit 3291883 read -0.150 ns after detailed
# routing against full-10's -0.121 ns.
set after [dict create]
set channel [open [file join $dir eco.txt]]
foreach line [split [string trim [read $channel]] \n] {
  dict set after [lindex $line 0] [lindex $line 1]
}
close $channel
foreach name {setup_wns_after_ns hold_wns_after_ns clock_nets_open_typ} {
  if {![dict exists $after $name] || ![string is double -strict [dict get $after $name]]} {
    error "eco.txt has no $name line"
  }
}
set missed {}
if {[dict get $after setup_wns_after_ns] < 0.055} {
  lappend missed [format "setup %.3f ns" [dict get $after setup_wns_after_ns]]
}
if {[dict get $after hold_wns_after_ns] < 0} {
  lappend missed [format "hold %.3f ns" [dict get $after hold_wns_after_ns]]
}
if {[dict get $after clock_nets_open_typ] > 0} {
  lappend missed "[dict get $after clock_nets_open_typ] clock nets over 0.140 ns"
}
set last_round 1
if {[llength $missed] == 0} {
  puts "ECO round $eco_round on its extraction: every target met"
} elseif {$eco_round < $eco_rounds} {
  puts "ECO round $eco_round on its extraction: [join $missed {, }]; next round"
  set ::env(ECO_ROUND) [expr {$eco_round + 1}]
  exec openroad -exit -no_init [file join $flow_dir eco.tcl] >@ stdout 2>@ stderr
  set last_round 0
} else {
  puts "ECO round $eco_round, the last, on its extraction: [join $missed {, }]; missed"
}

# Best round
# A round can end worse than the one before: full-14's third round read
# -0.004 ns against +0.027 ns after the second. The stage keeps the round
# with the best setup among those with no hold miss and no clock pin over
# 140 ps, and the last round where none qualifies.
if {$last_round} {
  set best $eco_round
  set best_setup ""
  for {set round 1} {$round <= $eco_round} {incr round} {
    set name [expr {$round == $eco_round ? "eco.txt" : "round${round}_eco.txt"}]
    set figures [dict create]
    set channel [open [file join $dir $name]]
    foreach line [split [string trim [read $channel]] \n] {
      dict set figures [lindex $line 0] [lindex $line 1]
    }
    close $channel
    foreach key {setup_wns_after_ns hold_wns_after_ns clock_pins_over_typ} {
      if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
        error "$name has no $key line"
      }
    }
    set setup [dict get $figures setup_wns_after_ns]
    puts [format "ECO round %d: setup %+.3f ns, hold %+.3f ns, %d clock pins over 0.140 ns" \
      $round $setup [dict get $figures hold_wns_after_ns] [dict get $figures clock_pins_over_typ]]
    if {[dict get $figures hold_wns_after_ns] >= 0 && [dict get $figures clock_pins_over_typ] == 0
        && ($best_setup eq "" || $setup > $best_setup)} {
      set best $round
      set best_setup $setup
    }
  }
  if {$best != $eco_round} {
    foreach name [concat $round_files [list $design.odb $design.spef]] {
      if {[file exists [file join $dir $name]]} {
        file rename -force [file join $dir $name] [file join $dir round${eco_round}_$name]
      }
      if {[file exists [file join $dir round${best}_$name]]} {
        file copy -force [file join $dir round${best}_$name] [file join $dir $name]
      }
    }
  }
  set channel [open [file join $dir kept_round.txt] w]
  puts $channel [format "%-22s %d" kept_round $best]
  close $channel
  puts "ECO keeps round $best"
}
