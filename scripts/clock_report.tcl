# Clock insertion, skew and slew of the routed design at one corner and mode; exits 1 on any miss
source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {variable default} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $default
}

# Session
set corner [setting CORNER slow]
set mode [setting MODE func]
dict set corner_libs typ [list $cell_libs/sg13g2_stdcell_typ_1p20V_25C.lib \
                               $kit/sg13g2_sram/lib/${w_macro}_typ_1p20V_25C.lib \
                               $kit/sg13g2_sram/lib/${r_macro}_typ_1p20V_25C.lib]
set mode_sdc [dict create func $func_sdc shift [file join $root constraints mimo_det_shift.sdc]]
if {![dict exists $corner_libs $corner]} {
  fail "CORNER=$corner is none of [dict keys $corner_libs]"
}
if {![dict exists $mode_sdc $mode]} {
  fail "MODE=$mode is none of [dict keys $mode_sdc]"
}
set sdc_path [dict get $mode_sdc $mode]
set db_path [setting REPORT_DB [file join $build final $design.odb]]
set spef_path [setting REPORT_SPEF [file join $build final $design.spef]]
foreach path [list $db_path $spef_path $sdc_path {*}[dict get $corner_libs $corner]] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# Limits in ns
set slew_limit [expr {[setting CLOCK_SLEW_PS 150] / 1000.0}]
set slew_corner typ

# One corner only
# With several corners loaded, the timer mixes their clock latencies, so
# every corner gets its own session.
set_thread_count 4
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $db_path
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_path
read_spef $spef_path

proc value {pin property} {
  set number [get_property $pin $property]
  if {![string is double -strict $number] || abs($number) > 1e6} {
    fail "unparsed $property '$number' at [get_full_name $pin]"
  }
  return $number
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Sinks
# Registers' and macros' clock pins, with the rising edge's late and early
# latency. The mid value is halfway between them, as port budgets count it.
set sinks [dict create]
set register_late [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    fail "no clock reaches [get_full_name $pin]"
  }
  set late [value $pin arrival_max_rise]
  set early [value $pin arrival_min_rise]
  foreach clock $clocks {
    set name [get_property $clock name]
    dict lappend sinks $name [list $kind $late $early [expr {($late + $early) / 2}]]
  }
  dict set register_late [$inst getName] $late
}

set lines {}
lappend lines "$design clocks, corner $corner, mode $mode"
lappend lines "database $db_path"
lappend lines "parasitics $spef_path"
lappend lines ""
lappend lines "Insertion delay of the rising edge (ns)"
lappend lines [format "%-9s %9s %6s %-6s %7s %7s %7s %7s" clock registers macros edge min mean max spread]
set mid_mean [dict create]
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_property $clock name]
}
foreach clock [lsort -decreasing $clock_names] {
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no register"
  }
  set counts [dict create registers 0 macros 0]
  set edges [dict create late {} early {} mid {}]
  foreach sink [dict get $sinks $clock] {
    lassign $sink kind late early mid
    dict incr counts $kind
    dict lappend edges late $late
    dict lappend edges early $early
    dict lappend edges mid $mid
  }
  foreach edge {late early mid} {
    lassign [statistics [dict get $edges $edge]] low mean high
    lappend lines [format "%-9s %9d %6d %-6s %7.3f %7.3f %7.3f %7.3f" $clock [dict get $counts registers] \
      [dict get $counts macros] $edge $low $mean $high [expr {$high - $low}]]
  }
  dict set mid_mean $clock [lindex [statistics [dict get $edges mid]] 1]
}

# Skew as the timer reports it
# report_clock_skew -clocks fails in this OpenSTA (its procedure reads an
# unset variable), so all clocks are reported at once and split by header.
# It counts clock gates' enable checks, whose early gate clock reads as
# skew, and adds the clock uncertainty.
lappend lines ""
lappend lines "Worst skew from report_clock_skew (ns)"
lappend lines [format "%-9s %-6s %7s  %s" clock check skew "source and target"]
foreach check {setup hold} {
  with_output_to_variable text [list report_clock_skew -$check -digits 3]
  set found {}
  foreach section [regexp -all -inline -line {^Clock \S+(?:\n(?!Clock ).*)*} $text] {
    regexp {^Clock (\S+)} $section -> clock
    if {![regexp -line "^\\s*(-?\[0-9.\]+) $check skew" $section -> skew]
        || ![regexp -line {source latency (\S+)} $section -> source]
        || ![regexp -line {target latency (\S+)} $section -> target]} {
      fail "unparsed $check skew of $clock"
    }
    lappend found $clock
    lappend lines [format "%-9s %-6s %7.3f  %s to %s" $clock $check $skew $source $target]
  }
  foreach clock [dict keys $mid_mean] {
    if {$clock ni $found} {
      fail "report_clock_skew -$check gave no figure for $clock"
    }
  }
}

# Macro clock pins against their read registers
# Read registers are found from each A_DOUT net through buffers and
# inverters, and both sides are compared on their late arrival.
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

lappend lines ""
lappend lines "Macro clock pins against their read registers (late, ns)"
lappend lines [format "%-42s %7s %9s %7s %7s" macro A_CLK registers mean lead]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set readers [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
        continue
      }
      if {[dict exists $register_late [$cell getName]]} {
        dict set readers [$cell getName] [dict get $register_late [$cell getName]]
      } elseif {[is_repeater [$cell getMaster]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {![dict size $readers]} {
    fail "no read register found behind [$inst getName]"
  }
  set clock_pin [dict get $register_late [$inst getName]]
  set reader_mean [lindex [statistics [dict values $readers]] 1]
  lappend lines [format "%-42s %7.3f %9d %7.3f %7.3f" [string map {\\ {}} [$inst getName]] $clock_pin \
    [dict size $readers] $reader_mean [expr {$reader_mean - $clock_pin}]]
}

# Clock slew
# Every pin of the clock network: buffers, gates, macros and register clock
# pins. The limit is judged at the typical corner only.
set worst_sink 0.0
set worst_tree 0.0
set worst_tree_pin ""
set over {}
set sinks_over 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [value $pin slew_max]
  if {[get_property $pin is_register_clock]} {
    set worst_sink [expr {max($worst_sink, $slew)}]
  }
  if {$slew > $worst_tree} {
    set worst_tree $slew
    set worst_tree_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    lappend over [list $slew [get_full_name $pin]]
    if {[get_property $pin is_register_clock]} {
      incr sinks_over
    }
  }
}
lappend lines ""
lappend lines "Clock slew (ns)"
lappend lines [format "worst at register and macro clock pins  %.3f" $worst_sink]
lappend lines [format "worst on the clock network              %.3f  %s" $worst_tree $worst_tree_pin]

# Targets
set misses {}
lappend lines ""
lappend lines "Targets"
# The offset between the trees is reported, not judged. Every crossing is
# timed with both trees' real arrivals and the chip's 100 ps port skew in its
# uncertainty, so the crossings' slack in sign-off decides.
if {[dict exists $mid_mean core_clk] && [dict exists $mid_mean axi_clk]} {
  set offset [expr {[dict get $mid_mean axi_clk] - [dict get $mid_mean core_clk]}]
  lappend lines [format "axi_clk mean insertion minus core_clk mean  %+.3f ns (reported)" $offset]
} else {
  fail "mode $mode lacks core_clk or axi_clk"
}
if {$corner eq $slew_corner} {
  set met [expr {![llength $over]}]
  lappend lines [format "clock slew at most %.3f ns                   %d pins over, %d of them sinks  %s" \
    $slew_limit [llength $over] $sinks_over [expr {$met ? "met" : "MISS"}]]
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lappend lines [format "  %.3f %s" {*}$entry]
  }
  if {!$met} {
    lappend misses "[llength $over] clock pins have a slew over [format %.3f $slew_limit] ns"
  }
} else {
  lappend lines "clock slew judged at the $slew_corner corner only"
}

# Table
set out_dir [file join $root build clock_report]
file mkdir $out_dir
set table [open [file join $out_dir clocks_${mode}_${corner}.txt] w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses]} {
  exit 1
}
