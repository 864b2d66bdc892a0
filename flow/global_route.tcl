# mimo_det global routing, repair on routed parasitics and antenna repair
source [file join [file dirname [info script]] lib.tcl]

set ::clock_tree_built 1
open_stage cts
set dir [stage_dir global_route]

# Rebuffer chains
# On the placed block 304 chain cells cost a lane path 0.74 ns (WNS -1.20 ns
# with them, -0.46 ns without), and the clock stage's repair leaves more.
remove_rebuffer_chains

# Layer adjustments
# Metal2 gives up the most capacity, since detailed routing slows most where
# it is crowded. With 0.65 on Metal2 and 0.5 on Metal3 the W channel and the
# lower W row overflowed by up to 40 tracks and got worse with every
# iteration, so Metal3 keeps three quarters of its tracks here.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Route
# Congestion is allowed so that the map and the report are written, and the
# stage then fails on any overflow.
set congestion_report [file join $dir congestion.rpt]
file delete -force $congestion_report
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion_report

# The congestion map is filled only once the layout has been drawn, so a
# picture is saved ahead of the dump.
save_image -width 1000 [file join $dir routed.png]
gui::dump_heatmap Routing [file join $dir congestion.csv]
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "global routing overflows, see $congestion_report"
}

# Repair on routed parasitics
# The port delays are set against the register nearest the mean arrival,
# which is chosen when the constraints are read, so they are read again
# once the parasitics are in.
estimate_parasitics -global_routing
read_sdc $func_sdc
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
# In full-3 this repair left a chain of 48 sg13g2_buf_1 rebuffer cells
# (6.4 ns) on what became the worst path once hold was repaired, and the
# stage ended at -2.009 ns after -1.148 ns. Chains are taken out, and the
# setup repair that follows only sizes, so that it builds none again.
remove_rebuffer_chains
repair_timing -setup -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
supply_connect
check_antennas -report_file [file join $dir antennas.txt]

if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "global routing overflows after repair, see $congestion_report"
}
estimate_parasitics -global_routing
report_stage global_route 0
save_stage global_route
