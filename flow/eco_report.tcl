# mimo_det: timing of the ECO database on its own extraction, functional mode
source [file join [file dirname [info script]] lib.tcl]
set threads $route_threads
source [file join [file dirname [info script]] eco_open.tcl]

set ::clock_tree_built 1
set dir [stage_dir eco]
open_stage_unconstrained eco
read_parasitics [file join $dir $design.spef]
read_sdc $func_sdc
report_stage eco 0

# Electrical limits on the extracted wires, over every corner loaded, with
# the scan ports held as in the functional mode and free as in shift mode.
# Fanout is counted on the database, one load a pin, because OpenSTA's
# fanout count stopped with a segmentation fault on this design
# (sta::CheckFanouts::check). Ports have no fanout limit.
set scan_ports [get_ports {scan_en scan_mode}]
set electrical {}
foreach mode {functional free} {
  if {$mode eq "free"} {
    unset_case_analysis $scan_ports
  }
  lappend electrical [format "%-10s %-16s %d" $mode max_slew [sta::max_slew_violation_count]]
  lappend electrical [format "%-10s %-16s %d" $mode max_capacitance [sta::max_capacitance_violation_count]]
}
set wide 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set loads 0
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  if {$driven && $loads > 8} {
    incr wide
  }
}
lappend electrical [format "%-10s %-16s %d" all max_fanout $wide]
set channel [open [file join $dir electrical.txt] w]
puts $channel [join $electrical \n]
close $channel
puts [join $electrical \n]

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
