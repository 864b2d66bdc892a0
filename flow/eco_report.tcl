# mimo_det: timing of the ECO database on its own extraction, functional mode
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] eco_open.tcl]

set ::clock_tree_built 1
set dir [stage_dir eco]
open_stage_unconstrained eco
read_spef [file join $dir $design.spef]
read_sdc $func_sdc
report_stage eco 0

set report [open [file join $dir eco.txt] a]
foreach name {setup_wns_after_ns setup_tns_after_ns hold_wns_after_ns hold_tns_after_ns} \
  value [list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
               [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]] {
  puts $report [format "%-22s %.3f" $name $value]
}
close $report

# The router's count, from the ECO session's record
set violations ""
foreach line [split [string trim [read [set channel [open [file join $dir eco.txt]]]]] \n] {
  if {[lindex $line 0] eq "drc_violations"} {
    set violations [lindex $line 1]
  }
}
close $channel
if {$violations eq ""} {
  error "eco.txt has no drc_violations line"
}
set report [open [file join $dir figures.txt] a]
puts $report [format "%-20s %s" drc_violations $violations]
close $report
