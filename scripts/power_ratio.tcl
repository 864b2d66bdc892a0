# Power ratios and gated share of the detector's own cells, pass-through and macros apart; exits 1 on any miss
source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Inputs
proc input_path {variable default} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $default
}

set db_path [input_path POWER_DB [file join $build final $design.odb]]
set activity_dir [file join $root build power_flow]
set runs {idle half full}
set activity [dict create \
  idle [input_path POWER_IDLE_VCD [file join $activity_dir idle.vcd]] \
  half [input_path POWER_HALF_VCD [file join $activity_dir half.vcd]] \
  full [input_path POWER_FULL_VCD [file join $activity_dir workload.vcd]]]
set scope [input_path POWER_SCOPE power_replay/gates]
set spef_path [input_path POWER_SPEF ""]
foreach path [list $db_path {*}[dict values $activity]] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}
if {$spef_path ne "" && ![file readable $spef_path]} {
  fail "$spef_path is missing"
}

# Typical corner
foreach lib [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $kit/sg13g2_sram/lib/${w_macro}_typ_1p20V_25C.lib \
                  $kit/sg13g2_sram/lib/${r_macro}_typ_1p20V_25C.lib] {
  read_liberty $lib
}
read_db $db_path
set block [ord::get_db_block]
set_thread_count 4

# The tree builder names its buffers clkbuf_*, so their presence tells a
# database with a clock tree, which is timed with propagated clocks.
set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_sdc $func_sdc
if {$spef_path ne ""} {
  read_spef $spef_path
} else {
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
}

# Cell kinds
# A register is a cell with a register clock pin (CLK of a flop, GATE_N of a
# latch). A clock gate has a clock pin that clocks no register of its own.
set register_clocks [dict create]
set clock_gates {}
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  foreach port [get_lib_pins -quiet */$name/*] {
    if {[get_property $port is_register_clock]} {
      dict set register_clocks $name [get_name $port]
    } elseif {[get_property $port is_clock]} {
      lappend clock_gates $name
    }
  }
}

proc is_sequential {inst} {
  global register_clocks
  return [dict exists $register_clocks [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  global clock_gates
  return [expr {[[$inst getMaster] getName] in $clock_gates}]
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$direction eq "input" && [$iterm isInputSignal] || $direction eq "output" && [$iterm isOutputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Pass-through trace
# A cell is part of the pass-through when it lies on a path from tx_in to
# tx_out. Flops are crossed only from D to Q, because the scan chains join
# the stages to the detector's flops over SCD.
set forward [dict create]
set pending {}
foreach bterm [$block getBTerms] {
  if {[string match {tx_in\[*\]} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $forward [$inst getId]]} {
      continue
    }
    if {[is_sequential $inst] && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    dict set forward [$inst getId] $inst
    foreach output [signal_iterms $inst output] {
      lappend pending [$output getNet]
    }
  }
}

set passthrough [dict create]
set pending {}
foreach bterm [$block getBTerms] {
  if {[string match {tx_out\[*\]} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set inst [driver $net]
  if {$inst eq "" || ![dict exists $forward [$inst getId]] || [dict exists $passthrough [$inst getId]]} {
    continue
  }
  dict set passthrough [$inst getId] $inst
  foreach input [signal_iterms $inst input] {
    if {![is_sequential $inst] || [[$input getMTerm] getName] eq "D"} {
      lappend pending [$input getNet]
    }
  }
}
if {[dict size $passthrough] == 0} {
  fail "the pass-through trace from tx_in to tx_out finds no cell"
}

# Clock leaves of the pass-through: every clock cell whose loads all belong to it
set passthrough_clock [dict create]
set pending {}
dict for {id inst} $passthrough {
  if {[is_sequential $inst]} {
    lappend pending [[$inst findITerm [dict get $register_clocks [[$inst getMaster] getName]]] getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set inst [driver $net]
  if {$inst eq "" || [dict exists $passthrough [$inst getId]] || [is_sequential $inst]} {
    continue
  }
  set private 1
  foreach output [signal_iterms $inst output] {
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $passthrough [[$load getInst] getId]]} {
        set private 0
      }
    }
    if {[[$output getNet] getBTerms] ne ""} {
      set private 0
    }
  }
  if {$private} {
    dict set passthrough [$inst getId] $inst
    dict set passthrough_clock [$inst getId] 1
    foreach input [signal_iterms $inst input] {
      lappend pending [$input getNet]
    }
  }
}

set passthrough_flops 0
dict for {id inst} $passthrough {
  if {[is_sequential $inst]} {
    incr passthrough_flops
  }
}
puts "pass-through: [dict size $passthrough] cells, $passthrough_flops flops"

# Detector cells
# Macros and the pass-through are left out, and so are cells without Liberty
# power (fill).
set detector [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $passthrough [$inst getId]]} {
    continue
  }
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    continue
  }
  dict set detector [$inst getId] $inst
}

# Macros
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getId] $inst
  }
}

# Clock network and gating share
# Each flop's clock is followed back through buffers and inverters. A flop
# counts as gated when the first cell that is not a buffer is a clock gate.
proc is_repeater {inst} {
  return [expr {![is_sequential $inst] && [llength [signal_iterms $inst input]] == 1
                && [llength [signal_iterms $inst output]] == 1}]
}

set clock_cells [dict create]
set ungated_flops [dict create]
set flops 0
set gated 0
set latches 0
dict for {id inst} $detector {
  if {![is_sequential $inst]} {
    continue
  }
  set clock [$inst findITerm [dict get $register_clocks [[$inst getMaster] getName]]]
  if {[[$clock getMTerm] getName] ne "CLK"} {
    incr latches
    continue
  }
  incr flops
  set source [driver [$clock getNet]]
  while {$source ne "" && [is_repeater $source]} {
    dict set clock_cells [$source getId] 1
    set source [driver [[lindex [signal_iterms $source input] 0] getNet]]
  }
  if {$source ne "" && [is_clock_gate $source]} {
    incr gated
  } else {
    dict set ungated_flops $id 1
  }
}

# Clock gates and the trees above them belong to the clock network too
dict for {id inst} $detector {
  if {![is_clock_gate $inst]} {
    continue
  }
  dict set clock_cells $id 1
  set source [driver [[$inst findITerm CLK] getNet]]
  while {$source ne ""} {
    if {[is_clock_gate $source]} {
      set next [$source findITerm CLK]
    } elseif {[is_repeater $source]} {
      set next [lindex [signal_iterms $source input] 0]
    } else {
      break
    }
    dict set clock_cells [$source getId] 1
    set source [driver [$next getNet]]
  }
}
set gated_pct [expr {100.0 * $gated / $flops}]
puts [format "detector: %d cells, %d flops, %d behind clock gates, %d latches, %d clock network cells" \
  [dict size $detector] $flops $gated $latches [dict size $clock_cells]]

# Power of each run
set sta_cells [dict create]
foreach cell [get_cells *] {
  dict set sta_cells [[sta::sta_to_db_inst $cell] getId] $cell
}

proc signal_pins {group} {
  global sta_cells
  set pins {}
  dict for {id inst} $group {
    foreach pin [get_pins -of_objects [dict get $sta_cells $id]] {
      if {[get_property $pin direction] in {input output}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The reader leaves pins on a clock's own source net to the clock's
# activity, which is exact for the free-running tree, so those count too.
proc annotated_pct {pins} {
  if {![llength $pins]} {
    return 0.0
  }
  set annotated 0
  foreach pin $pins {
    if {[lindex [get_property $pin activity] 2] in {vcd clock}} {
      incr annotated
    }
  }
  return [expr {100.0 * $annotated / [llength $pins]}]
}

set detector_pins [signal_pins $detector]
set passthrough_pins [signal_pins $passthrough]
set macro_pins [signal_pins $macros]
set macro_inputs {}
set macro_outputs {}
foreach pin $macro_pins {
  if {[get_property $pin direction] eq "input"} {
    lappend macro_inputs $pin
  } else {
    lappend macro_outputs $pin
  }
}
set scene [sta::cmd_scene]
set power_rows {}
set passthrough_rows {}
set macro_rows {}
set outputs_counts {}
foreach run $runs {
  read_vcd -scope $scope [dict get $activity $run]

  set coverage [annotated_pct $detector_pins]

  set totals [dict create tree 0.0 gates 0.0 flops 0.0 ungated 0.0 logic 0.0]
  set by_master [dict create]
  dict for {id inst} $detector {
    lassign [sta::instance_power [dict get $sta_cells $id] $scene] internal switching leakage total
    if {[is_clock_gate $inst]} {
      set group gates
    } elseif {[dict exists $clock_cells $id]} {
      set group tree
    } elseif {[dict exists $ungated_flops $id]} {
      set group ungated
    } elseif {[is_sequential $inst]} {
      set group flops
    } else {
      set group logic
    }
    dict set totals $group [expr {[dict get $totals $group] + $total * 1e3}]
    set key "$group [[$inst getMaster] getName]"
    if {![dict exists $by_master $key]} {
      dict set by_master $key {0 0.0}
    }
    lassign [dict get $by_master $key] count power_mw
    dict set by_master $key [list [incr count] [expr {$power_mw + $total * 1e3}]]
  }
  set total_mw [::tcl::mathop::+ {*}[dict values $totals]]
  lappend power_rows [list $run {*}[dict values $totals] $total_mw $coverage]

  # Largest cell kinds of the run
  set ranked [lsort -real -decreasing -index 3 [lmap {key value} $by_master {list {*}$key {*}$value}]]
  foreach row [lrange $ranked 0 7] {
    lassign $row group master count power_mw
    puts [format "%-4s %-8s %-18s %6d cells %8.3f mW %5.1f%%" $run $group $master $count $power_mw \
      [expr {100.0 * $power_mw / $total_mw}]]
  }

  # Pass-through
  set parts [dict create flops 0.0 clock 0.0 logic 0.0]
  dict for {id inst} $passthrough {
    set total [lindex [sta::instance_power [dict get $sta_cells $id] $scene] 3]
    if {[dict exists $passthrough_clock $id]} {
      set part clock
    } elseif {[is_sequential $inst]} {
      set part flops
    } else {
      set part logic
    }
    dict set parts $part [expr {[dict get $parts $part] + $total * 1e3}]
  }
  lappend passthrough_rows [list $run [dict values $parts] [annotated_pct $passthrough_pins] ""]

  # Macro enables
  # The tool weighs the clock energy of each access kind by the duties of
  # A_MEN, A_WEN and A_REN as if they were independent, which would count a
  # read at duty(MEN) x duty(REN). The tables drive MEN with REN | WEN and
  # never read and write one macro in the same cycle, so where the duties
  # agree with that, MEN is given duty 1 and each access counts once.
  set macro_coverage [annotated_pct $macro_inputs]
  set enables_apart {}
  dict for {id inst} $macros {
    set cell [dict get $sta_cells $id]
    set men [get_pins -of_objects $cell -filter "lib_pin_name == A_MEN"]
    lassign [get_property $men activity] density men_duty
    set access_duty 0.0
    foreach enable {A_REN A_WEN} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == $enable"]
      set access_duty [expr {$access_duty + [lindex [get_property $pin activity] 1]}]
    }
    if {abs($men_duty - $access_duty) > 0.001} {
      lappend enables_apart [get_full_name $cell]
      continue
    }

    # The property gives transitions per second, the command takes them per ns
    set_power_activity -pins $men -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty 1.0
  }

  # Macros
  set parts [dict create internal 0.0 switching 0.0 leakage 0.0]
  dict for {id inst} $macros {
    set power [lrange [sta::instance_power [dict get $sta_cells $id] $scene] 0 2]
    foreach part {internal switching leakage} value $power {
      dict set parts $part [expr {[dict get $parts $part] + $value * 1e3}]
    }
  }
  set problem ""
  if {[llength $enables_apart]} {
    set problem "A_MEN is not A_REN | A_WEN on [join $enables_apart {, }]"
  }
  lappend macro_rows [list $run [dict values $parts] $macro_coverage $problem]
  set outputs_active 0
  foreach pin $macro_outputs {
    if {[lindex [get_property $pin activity] 2] ne "unknown"} {
      incr outputs_active
    }
  }
  lappend outputs_counts "$run $outputs_active"

  # Annotations stay until they are unset, and a later file that misses a pin
  # would otherwise inherit the earlier run's activity there.
  foreach pin [concat $detector_pins $passthrough_pins $macro_pins] {
    sta::unset_power_pin_activity $pin
  }
  if {$coverage < 95.0} {
    fail [format "%s activity covers %.1f %% of the detector's pins, under 95 %%" $run $coverage]
  }
}

# Results
# Clock tree and clock gates make up the clock network, and the ungated
# flops are counted apart from the flops behind gates.
puts [format "%-6s %9s %9s %9s %10s %9s %9s %10s" run tree_mw gates_mw flops_mw ungated_mw logic_mw total_mw annotated]
foreach row $power_rows {
  puts [format "%-6s %9.3f %9.3f %9.3f %10.3f %9.3f %9.3f %9.1f%%" {*}$row]
}

# Pass-through and macros
# A figure is printed only where the run's activity covers the group's pins
# and the tool gives it power. Otherwise the row says why, because unannotated
# pins fall back to default activity and would give a figure all the same.
proc print_group {key columns rows} {
  puts [format "%-6s" run][join [lmap column [list {*}$columns total_mw annotated] {format " %11s" $column}] ""]
  set lines {}
  foreach row $rows {
    lassign $row run parts coverage problem
    set total [::tcl::mathop::+ {*}$parts]
    if {$coverage < 95.0} {
      set reason [format "activity covers %.1f %% of its pins, under 95 %%" $coverage]
    } elseif {$problem ne ""} {
      set reason $problem
    } elseif {$total <= 0.0} {
      set reason "the tool gives it no power"
    } else {
      set values [join [lmap value [list {*}$parts $total] {format " %11.3f" $value}] ""]
      puts [format "%-6s%s %10.1f%%" $run $values $coverage]
      lappend lines [format "%s %s %.3f" $key $run $total]
      continue
    }
    puts [format "%-6s not reported: %s" $run $reason]
    lappend lines "$key $run not_reported"
  }
  puts [join $lines \n]
}

puts [format "pass-through power, %d cells of which %d clock leaves" [dict size $passthrough] \
  [dict size $passthrough_clock]]
print_group passthrough_mw {flops_mw clock_mw logic_mw} $passthrough_rows
puts [format "macro power, %d instances, estimate from the SRAM's Liberty model with A_MEN taken as A_REN | A_WEN" \
  [dict size $macros]]
print_group macros_mw {internal_mw switching_mw leakage_mw} $macro_rows
puts [format "macro outputs with activity from the tool: %s of %d" [join $outputs_counts ", "] \
  [llength $macro_outputs]]
if {[lsearch -exact -index 1 $outputs_counts 0] >= 0} {
  puts "The tool gives no activity to a macro's outputs, so the switching on their nets is not in switching_mw."
}

set full_mw [lindex $power_rows 2 6]
set idle_pct [expr {100.0 * [lindex $power_rows 0 6] / $full_mw}]
set half_pct [expr {100.0 * [lindex $power_rows 1 6] / $full_mw}]

set misses 0
foreach {name value relation limit} [list power_idle_pct $idle_pct <= 15.0 power_half_pct $half_pct <= 55.0 \
                                          gated_flops_pct $gated_pct >= 90.0] {
  set met [expr "$value $relation $limit"]
  puts [format "%-16s %6.2f  limit %s %.0f  %s" $name $value $relation $limit [expr {$met ? "met" : "MISS"}]]
  if {!$met} {
    incr misses
  }
}
puts [format "power_full_mw    %6.3f" $full_mw]
if {$misses} {
  exit 1
}
