# mimo_det clock trees, post-tree timing repair and legalization
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] repair.tcl]

open_stage detail_place

# Scan enable
# The functional constraints hold scan_en and scan_mode by case analysis, so
# placement left their nets unbuffered (scan_en reaches every flop and gate).
# They are freed for one electrical repair, which builds scan_en a buffer
# tree within the fanout limit.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -max_wire_length 400
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# Trees
if {[catch {source [file join [file dirname [info script]] clock_tree.tcl]} err]} { puts "STACK $::errorInfo"; exit 1 }

# Timing after the tree
# Port delays are set against the mean arrival once the tree exists, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement

# Hold buffers crowd the macro pins, and legalizing them moves critical cells
# by up to 100 um, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
remove_rebuffer_chains

# The tree's on-chip variation takes about 0.25 ns from the lanes' paths
# (full-10: +0.265 ns after placement, +0.008 ns after the tree), so sizing
# aims above it. With buffering, a margin of 0.25 ns strung rebuffer chains
# on the unit gates' enables, and the setup left after their removal was
# -0.158 ns (trial T1 on full-10's placement).
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffering -setup_margin 0.25
estimate_parasitics -placement
repair_hold_modes 0.05
detailed_placement
check_placement
supply_connect

# Clock report
estimate_parasitics -placement
set dir [stage_dir cts]
set report [open [file join $dir clocks.txt] w]
# Arrivals are taken midway between early and late at each corner, as the
# port budgets count them.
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
dict for {name registers} $read_registers {
  puts $report [format "%s A_CLK %.3f ns, read registers %.3f ns" $name \
    [get_property [get_pins $name/A_CLK] arrival_max_rise] [mean_arrival $registers]]
}
puts $report "crossings [crossings]"

# Unit gate enables
# Their clock comes straight off the trunk, so their setup is the tightest
# of each unit.
foreach clock {core_clk axi_clk} {
  foreach inst [dict get $unit_gates $clock] {
    puts $report [format "%s enable setup slack %.3f ns" [$inst getName] [get_property [get_pins [$inst getName]/GATE] slack_max]]
  }
}
close $report
report_port_arrivals final
report_clock_latency > [file join $dir clock_latency.txt]

report_stage cts
save_stage cts
