# mimo_det fill and hand-off views
source [file join [file dirname [info script]] lib.tcl]

set ::clock_tree_built 1
# The timing ECO's database, or with ECO=0 the routing stage's
set source eco
if {[info exists ::env(FINAL_SOURCE)]} {
  set source $::env(FINAL_SOURCE)
}
if {$source ni {eco detail_route}} {
  error "FINAL_SOURCE=$source is neither eco nor detail_route"
}
open_stage $source
set dir [stage_dir final]

# Fill
# Plain fill cells only. The kit's decap cells break M1.b beside routed wires.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement
supply_connect

# Views
# Everything is written from the one database, and the GDS from its DEF,
# after the last edit.
save_stage final
write_def [file join $dir $design.def]
write_verilog -remove_cells $fillers [file join $dir $design.v]
exec klayout -b -r [file join $root flow stream_gds.py] -rd def_file=[file join $dir $design.def] \
  -rd gds_file=[file join $dir $design.gds] -rd top=$design > [file join $dir stream_gds.log] 2>@1

# Timing on extracted parasitics, read back as SPEF so that each corner
# gets them at its own scale, and with the constraints read again on top
set spef [file join $dir $design.spef]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef
read_parasitics $spef
read_sdc $func_sdc
report_stage final 0

# Clock arrivals, midway between early and late at each corner
set report [open [file join $dir clocks.txt] w]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {core_clk axi_clk} {
  foreach corner {slow fast} {
    set arrivals {}
    dict for {pin corners} [dict get $latencies $clock] {
      lappend arrivals [expr {1e9 * [dict get $corners $corner]}]
    }
    set arrivals [lsort -real $arrivals]
    puts $report [format "%-8s %-4s registers %5d, arrival min %.3f mean %.3f max %.3f ns" $clock $corner \
      [llength $arrivals] [lindex $arrivals 0] [mean_clock_arrival $clock $corner] [lindex $arrivals end]]
  }
}
close $report
