# mimo_det clock trees, post-tree timing repair and legalization
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] clock_split.tcl]

open_stage detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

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

# Macro clock pins
# The macros come off the core clock while the tree is built and go back on
# at a tap of their own afterwards. Left to the tree builder they are
# balanced with the flops, but the read path from A_CLK binds and the
# address has 3 ns to spare, so we clock each macro ahead of its read register.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    foreach pin {A_CLK A_BIST_CLK} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# Trees
# IHP's Liberty limits every pin to a fanout of 8, the clock tree's too, so
# leaf clusters hold 8 sinks at most. A buffer distance of 200 um halves the
# chains of repeaters that the default leaves on the long trunks. Leaves get
# sg13g2_buf_4, because a tree of buf_16 alone took 72% of the idle power
# and 41% at full load on the route trial. The builder still uses the root
# buffer for the levels above the leaves. A tree of buf_4 alone had a third
# of the area and 45% of the clock power, but after this script its
# register arrivals spread over 2.15 ns at the slow corner (0.41 ns with
# buf_16), which cost setup 0.4 ns and took 2,145 hold buffers.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -sink_clustering_buffer sg13g2_buf_4 -distance_between_buffers 200 -repair_clock_nets
detailed_placement

# The root buffer of each gated net's tree drives all of that tree's
# first-level buffers (16 or 32 on full-2, over the fanout limit of 8): they
# are split into groups of 8 here, before the arrivals below are measured.
split_wide_clock_nets clock_split

# Delay buffers
# The builder balances the shallow ungated branches against the gated ones
# with chains of its root buffer. On full-2 these were 206 sg13g2_buf_16,
# always on, 3.79 mW of 45.5 mW in sign-off's power run and most of the
# idle power. Each drives only the next one, and sg13g2_buf_8 gives about
# the same delay there: swapped on the full-2 final database with its
# extracted parasitics, the core tree's mean arrival moved by 26 ps at the
# slow corner (buf_4 moved it by 0.65 ns).
set delay_buffers 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_16"} {
    replace_cell [$inst getName] sg13g2_buf_8
    incr delay_buffers
  }
}
puts "delay buffers swapped to sg13g2_buf_8: $delay_buffers"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Ungated core tree
# Nets of the tree above the gates, and the registers right on them
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc ungated_tree {} {
  global tree_buffers
  set nets {}
  set registers {}
  set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {$master in $tree_buffers} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {$master ne "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return [list $nets $registers]
}
lassign [ungated_tree] root_nets ungated

set core_registers {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock] && [get_property [lindex [get_property $pin clocks] 0] name] eq "core_clk"} {
    lappend core_registers $pin
  }
}

# Ungated registers
# The tree builder delays the ungated registers to the latest gated unit,
# not to the mean. Links of the single-fanout chain that all of them share
# are taken out until they sit at the mean, one buffer being about 0.1 ns.
set link_delay 0.10
set trunk {}
foreach iterm $ungated {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    dict incr trunk [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
}
set chain {}
dict for {name count} $trunk {
  set output [[[$block findInst $name] findITerm X] getNet]
  if {$count == [llength $ungated] && [llength [$output getITerms]] == 2} {
    lappend chain $name
  }
}
set ungated_pins {}
foreach iterm $ungated {
  lappend ungated_pins [get_pins [[$iterm getInst] getName]/CLK]
}
set excess [expr {round(([mean_arrival $ungated_pins] - [mean_arrival $core_registers]) / $link_delay)}]
# remove_buffers strips every buffer of the block, the trees too, when its
# argument is empty or matches nothing, so the names go one by one.
set removed [lrange $chain 0 [expr {min($excess, [llength $chain]) - 1}]]
if {$excess > 0 && [llength $removed] > 0} {
  remove_buffers {*}$removed
  estimate_parasitics -placement
  lassign [ungated_tree] root_nets ungated
}

# Unit gates
# The tree builder balances each unit gate against an estimate of the tree
# below it, and whole units came out up to 0.45 ns early (chan_prep). Buffers
# ahead of an early unit gate bring its registers to the mean.
set core_mean [mean_arrival $core_registers]
set trim_index 0
foreach net $root_nets {
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set registers {}
    set below [list [[$gate findITerm GCLK] getNet]]
    while {[llength $below]} {
      set branch [lindex $below 0]
      set below [lrange $below 1 end]
      if {$branch eq "NULL"} {
        continue
      }
      foreach load [$branch getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {![$load isInputSignal]} {
          continue
        } elseif {$master in $tree_buffers} {
          lappend below [[$inst findITerm X] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
          lappend below [[$inst findITerm GCLK] getNet]
        } elseif {[[$load getMTerm] getName] eq "CLK"} {
          lappend registers [get_pins [$inst getName]/CLK]
        }
      }
    }
    if {![llength $registers]} {
      continue
    }
    set count [expr {round(($core_mean - [mean_arrival $registers]) / $link_delay)}]
    lassign [$iterm getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -net [[[$gate findITerm CLK] getNet] getName] -load_pins [list [$gate getName]/CLK] \
        -buffer_cell sg13g2_buf_8 -location [list [um $x] [um $y]] \
        -buffer_name unit_delay_$trim_index -net_name unit_delay_$trim_index
      incr trim_index
    }
  }
}
detailed_placement
estimate_parasitics -placement

# Macro taps
# Each macro hangs on its own buffer from the ungated core tree, at the net
# whose arrival lands A_CLK the lead below the mean of its read registers.
set macro_lead 0.30
set tap_buffer_delay 0.15
set tap_nets {}
foreach net $root_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set arrival [get_property [get_pins [[$iterm getInst] getName]/X] arrival_max_rise]
      lassign [$iterm getAvgXY] found x y
      lappend tap_nets [list $net $arrival $x $y]
    }
  }
}

set tap_index 0
set read_registers {}
foreach inst $macros {
  set name [$inst getName]
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend registers [get_pins [[$load getInst] getName]/CLK]
      }
    }
  }
  dict set read_registers $name $registers
  set target [expr {[mean_arrival $registers] - $macro_lead - $tap_buffer_delay}]

  # Nearest arrival, with distance weighed at 0.2 ps a micron, on a net
  # that stays within the fanout limit
  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach tap $tap_nets {
    lassign $tap net arrival x y
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs($arrival - $target) + 0.0002 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] macro_clkbuf_$tap_index]
  set macro_net [odb::dbNet_create $block macro_clk_$tap_index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $macro_net
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] connect $macro_net
  }
  set offset [expr {$pin_y > [[$block getCoreArea] yCenter] ? -12.0 : 12.0}]
  $buffer setLocation $pin_x [expr {$pin_y + round($offset * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr tap_index
}
detailed_placement
estimate_parasitics -placement

# Register clock delay
# The register tree is small, so its insertion falls short of the core
# tree's. Buffers at its root bring its mean within 50 ps of the core mean.
set axi_root [[$block findBTerm axi_aclk] getNet]
lassign [[$block findBTerm axi_aclk] getFirstPinLocation] found root_x root_y
set delay_index 0
while {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow] > 0.05} {
  insert_buffer -net [$axi_root getName] -buffer_cell sg13g2_buf_8 \
    -location [list [um $root_x] [expr {[um $root_y] - 20.0 - 4.0 * $delay_index}]] \
    -buffer_name axi_delay_$delay_index -net_name axi_delay_$delay_index
  incr delay_index
  estimate_parasitics -placement
}
detailed_placement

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
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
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
close $report
report_clock_latency > [file join $dir clock_latency.txt]

report_stage cts
save_stage cts
