# mimo_det timing ECO on the routed database
source [file join [file dirname [info script]] lib.tcl]

set ::clock_tree_built 1
open_stage detail_route
set dir [stage_dir eco]
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Extracted parasitics
# Hold at the macros' data pins was met on global-route estimates and missed
# once extracted (0.4 ns of SRAM hold time at the fast corner), so the last
# repair works from the routed wires.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set spef [file join $dir before.spef]
write_spef $spef

# The repair sees the extracted wires. Estimates are left out, because
# estimate_parasitics -spef_file dropped the extracted values of some nets
# (a 0.25 pF detour read 1.9 ns faster), so the nets that the repair creates
# or splits go without wires until the database is extracted again.
read_spef $spef
read_sdc $func_sdc

set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]
puts [format "before ECO: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# Repair
# Only new and resized cells may move, so every placed cell is locked
# around legalization and freed again afterwards.
set block [ord::get_db_block]
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

repair_design
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
# Pin swaps keep the cell but trade its nets, whose old wires then end on
# the wrong pins, so the ECO leaves them out.
repair_timing -setup -repair_tns 100 -skip_pin_swap

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO changed [llength $changed] cells"

# The router keeps wires whose pins still line up, so the nets of every new
# or resized cell lose theirs and are routed again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# The router stops with DRT-1010 when it reads back a wire that starts on
# an extended point (a pin off the track grid, as on the macros and ports),
# because it joins that point to the next segment diagonally. The first ECO
# trial stopped so on nets that it had not touched, so every such net is
# routed again as well.
proc extended_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      return 1
    }
  }
  return 0
}
set extended 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]] && [extended_wire $wire]} {
    dict set touched [$net getName] $net
    incr extended
  }
}
puts "ECO reroutes [dict size $touched] nets, $extended of them for an extended point"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
supply_connect

# Guides for the nets without wires
# The router keeps every net that is still wired, so the guides of the
# whole block are written again with the layer adjustments of the
# global-route stage, and only the changed nets are routed.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 50 -allow_congestion

set drc_report [file join $dir drc.rpt]
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
if {[check_antennas -report_file [file join $dir antennas.txt]]} {
  repair_antennas sg13g2_antennanp -iterations 1
  supply_connect
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
  check_antennas -report_file [file join $dir antennas.txt]
}
check_placement

set violations [drt::detailed_route_num_drvs]
save_stage eco

# Timing after the ECO
extract_parasitics -ext_model_file $extraction_rules
set spef [file join $dir $design.spef]
write_spef $spef
read_spef $spef
read_sdc $func_sdc
report_stage eco 0
set report [open [file join $dir figures.txt] a]
puts $report [format "%-20s %s" eco_cells [llength $changed]]
puts $report [format "%-20s %.3f" setup_before_ns $setup_before]
puts $report [format "%-20s %.3f" hold_before_ns $hold_before]
puts $report [format "%-20s %s" drc_violations $violations]
close $report
