# mimo_det detailed routing and antenna clean-up
source [file join [file dirname [info script]] lib.tcl]
set threads $route_threads

# Routing gate
set route_figures [file join $build global_route figures.txt]
source [file join [file dirname [info script]] route_gate.tcl]

set ::clock_tree_built 1
open_stage global_route
set dir [stage_dir detail_route]

# Route
set drc_report [file join $dir drc.rpt]
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1

# Antennas
# A diode needs a fresh route of its net, so repair and routing alternate
# until the checker is clean or three rounds have passed.
for {set round 0} {$round < 3 && [check_antennas -report_file [file join $dir antennas.txt]]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  supply_connect
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
}
check_placement

# Save before extraction, which drops the router's patches
set violations [drt::detailed_route_num_drvs]
save_stage detail_route

# Timing on extracted parasitics, read back as SPEF so that both corners
# get them, and with the constraints read again on top
set spef [file join $dir $design.spef]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef
# Each corner with sign-off's capacitance scale (lib.tcl). Read unscaled,
# full-5's trial route read setup +0.132 ns here where the ECO, reading the
# same SPEF scaled, read -0.064 ns.
read_parasitics $spef
read_sdc $func_sdc
report_stage detail_route 0
set report [open [file join $dir figures.txt] a]
puts $report [format "%-20s %s" drc_violations $violations]
close $report
