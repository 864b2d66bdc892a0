# mimo_det clock trees: always-on trunks to the unit gates, subtrees below the gates, balancing and macro taps
source [file join [file dirname [info script]] clock_split.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_gate_cell sg13g2_slgcp_1
set delay_cell sg13g2_dlygate4sd1_1
set delay_step [dict create]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::clock_gate_cell}]
}

# Unit of a cell: the top-level instance, or the lane's own unit below g_lane
proc unit_of {inst} {
  set parts [split [$inst getName] .]
  if {[string match g_lane* [lindex $parts 0]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

# A buffer of our own in front of the given loads of a clock net, at a
# location in database units. The tool may number the names, so the new net
# is taken from the first load.
#
# In two trials of the long-net cuts below, ahead of flow run full-7, the insertion
# twice stopped with EST-0104 (inconsistent parasitics state) on a net whose
# parasitics had been estimated. Where it stops before the load has moved,
# the parasitics are estimated again and the insertion is repeated once.
proc clock_buffer {net loads cell name location} {
  set pins [lmap iterm $loads {pin_name $iterm}]
  lassign $location x y
  set command [list insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
    -location [list [um $x] [um $y]] -buffer_name $name -net_name $name]
  if {[catch $command message]} {
    if {[[lindex $loads 0] getNet] ne $net} {
      error "insert_buffer on [$net getName] stopped after moving its loads: $message"
    }
    puts "insert_buffer on [$net getName] stopped ($message); parasitics estimated again and the insertion repeated"
    estimate_parasitics -placement
    eval $command
  }
  set output [[lindex $loads 0] getNet]
  $output setSigType CLOCK
  return $output
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Chain of delay cells ahead of the given loads of a net, placed at a
# location in database units, for a delay in ns. Long cells come first and
# short ones make up the rest, rounded to the nearest cell or down. Each new
# cell goes between the last one and the loads, so the short cells end up
# next to the loads.
proc delay_chain {net loads delay location {rounding nearest}} {
  global delay_step
  set long_step [dict get $delay_step long]
  set short_step [dict get $delay_step short]
  if {$rounding eq "down"} {
    set long [expr {max(0, int(floor($delay / $long_step)))}]
    set short [expr {max(0, int(floor(($delay - $long * $long_step) / $short_step)))}]
  } else {
    set long [expr {max(0, int(($delay + 0.5 * $short_step) / $long_step))}]
    set short [expr {max(0, round(($delay - $long * $long_step) / $short_step))}]
  }
  set cells [concat [lrepeat $long sg13g2_dlygate4sd3_1] [lrepeat $short sg13g2_dlygate4sd1_1]]
  foreach cell $cells {
    set net [clock_buffer $net $loads $cell clock_delay_$::delay_index $location]
    set loads [net_loads $net]
    incr ::delay_index
  }
  return $net
}

# Takes a buffer or delay cell out of a clock net again
proc remove_clock_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach load [net_loads $output] {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc output_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centroid [list $iterm]]
    }
  }
}

set delay_index 0

# Registers below a net, through buffers and gates
proc registers_below {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set branch [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [net_loads $branch] {
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set output [$inst findITerm X]
      if {[is_gate $inst]} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } elseif {[[$load getMTerm] getName] in {CLK GATE_N}} {
        lappend registers [get_pins [pin_name $load]]
      }
    }
  }
  return $registers
}

# Macro clock pins
# The macros come off the core clock while the trees are built and go back
# on at taps of their own afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    foreach pin {A_CLK A_BIST_CLK} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# Root sinks by unit
# Every load of a clock port is a unit gate or a register that runs on the
# free clock (ungated). Each unit gets one tap on the trunk, which drives its
# unit gates and the head of its ungated registers.
set leaf_nets {}
set unit_gates {}
set trunk_nets {}
foreach {clock port} {core_clk clk axi_clk axi_aclk} {
  set root [[$block findBTerm $port] getNet]
  set gates [dict create]
  set registers [dict create]
  foreach load [net_loads $root] {
    set inst [$load getInst]
    if {[is_gate $inst]} {
      dict lappend gates [unit_of $inst] $load
      dict lappend unit_gates $clock $inst
    } else {
      dict lappend registers [unit_of $inst] $load
    }
  }

  # Unit gates sit at the centre of what they drive, on the side of table
  # B's W row where most of it lies, and are legalized before their taps
  # are grouped by side. Placed at the centre of all its loads, the
  # coefficient store's gate fell inside the row, its tap was grouped with
  # the channel's and the gate legalized below the row, so its clock
  # crossed the row twice (full-5's second global route, commit 84ea7e2:
  # 1.8 mm of trunk, the unit 0.57 ns later than estimated against 0.34 ns
  # for the other units).
  foreach inst [dict get $unit_gates $clock] {
    set loads [net_loads [[$inst findITerm GCLK] getNet]]
    set channel {}
    set other {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      if {[in_w_channel $x $y]} {
        lappend channel $load
      } else {
        lappend other $load
      }
    }
    lassign [centroid [expr {[llength $channel] > [llength $other] ? $channel : $other}]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement

  # Ungated registers of each unit hang on a head of their own. Heads are
  # delay cells, because the tree builder skips a net that one of its own
  # buffer types drives, and the registers there need delay anyway.
  set taps {}
  foreach unit [lsort -unique [concat [dict keys $gates] [dict keys $registers]]] {
    set loads {}
    if {[dict exists $gates $unit]} {
      set loads [dict get $gates $unit]
    }
    if {[dict exists $registers $unit]} {
      set members [dict get $registers $unit]
      set name ${clock}_ungated_[string map {\\ {} [ _ ] _ . _} $unit]
      set head [clock_buffer $root $members $delay_cell $name [centroid $members]]
      lappend leaf_nets $head
      lappend loads [[driver_of $head] findITerm A]
    }
    foreach group [split_group $loads] {
      set name ${clock}_tap_[llength $taps]
      lappend taps [clock_buffer $root $group sg13g2_buf_8 $name [centroid $group]]
    }
  }

  detailed_placement

  # Trunk
  # A root buffer just inside the core below the port, and a branch buffer
  # at the centre of each group of up to 8 taps.
  lassign [[$block findBTerm $port] getFirstPinLocation] found port_x port_y
  set core [$block getCoreArea]
  set location [list $port_x [expr {min($port_y, [$core yMax] - round(10 * $dbu))}]]
  set trunk [clock_buffer $root [net_loads $root] sg13g2_buf_16 ${clock}_root $location]
  lappend trunk_nets $trunk
  set groups [split_group [net_loads $trunk]]
  if {[llength $groups] > 1} {
    set index 0
    foreach group $groups {
      lappend trunk_nets [clock_buffer $trunk $group sg13g2_buf_16 ${clock}_branch_$index [centroid $group]]
      incr index
    }
  }
  lappend trunk_nets {*}$taps
}

# Below the gates
# A gate's registers go to the tree builder as they are. Where a gate drives
# other gates, its registers get a head buffer, and a buffer at the gate's
# output drives the lower gates in groups of up to 8, because the gate cell
# is too weak for the wire across a unit.
set gate_nets {}
set group_nets {}
set register_heads {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set registers {}
  set lower {}
  foreach load [net_loads $output] {
    if {[is_gate [$load getInst]]} {
      lappend lower $load
    } else {
      lappend registers $load
    }
  }
  set name [string map {.u_cell {} \\ {} . _ [ _ ] _} [$inst getName]]
  if {![llength $lower]} {
    lappend leaf_nets $output
    continue
  }
  if {[llength $registers]} {
    set head [clock_buffer $output $registers $delay_cell ${name}_registers [centroid $registers]]
    lappend leaf_nets $head
    set clock [get_property [lindex [get_property [get_pins [pin_name [lindex $registers 0]]] clocks] 0] name]
    lappend register_heads $clock $head
  }
  lappend gate_nets $output
  set driven [clock_buffer $output [net_loads $output] sg13g2_buf_8 ${name}_drive [centroid [list [$inst findITerm GCLK]]]]
  set groups [split_group [net_loads $driven]]
  if {[llength $groups] > 1} {
    set index 0
    foreach group $groups {
      lappend group_nets [clock_buffer $driven $group sg13g2_buf_4 ${name}_group_$index [centroid $group]]
      incr index
    }
  }
}
detailed_placement

# Leaf trees
# The builder clusters the registers of each leaf net in eights within
# 60 um with sg13g2_buf_4, and it balances each leaf net on its own. Its
# wire repair is left off, because it put sg13g2_buf_16 repeaters on the
# trunk, and so are its dummy loads (396 inverters in one trial), because
# the units are balanced by delay cells below.
clock_tree_synthesis -clk_nets [join [lmap net $leaf_nets {$net getName}] " "] \
  -buf_list {sg13g2_buf_4} -root_buf sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sg13g2_buf_4 -distance_between_buffers 150 -dont_use_dummy_load

# The builder's root buffer can drive all first-level buffers of a leaf net,
# over the fanout limit, and it skips a net with a single register, which
# the head's delay cell would then drive. Wide nets are split in eights, and
# a lone register gets a buffer of its own.
split_wide_clock_nets clock_split

# The builder can also give a register of an ungated head a driver of its
# own, a copy of the head cell on the tap net, so the heads are collected
# again from the taps.
set ungated_heads {}
foreach net $trunk_nets {
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[[$inst getMaster] getName] eq $delay_cell} {
      set output [[$inst findITerm X] getNet]
      set clock [get_property [lindex [get_property [lindex [registers_below $output] 0] clocks] 0] name]
      lappend ungated_heads [list $clock $output]
      lappend leaf_nets $output
    }
  }
}
foreach net [lsort -unique $leaf_nets] {
  set loads [net_loads $net]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] in {CLK GATE_N}} {
    clock_buffer $net $loads sg13g2_buf_4 clock_single [centroid $loads]
  }
}

# Registers scattered over a unit (ungated ones mostly) end up in clusters
# that span up to 1,100 um, and sg13g2_buf_4 then leaves their clock pins at
# up to 500 ps. Every leaf net is cut by halving until its loads lie within
# 250 um, with a buffer at the centre of each part, and a net whose
# registers lie together far from their driver gets one buffer beside them.
# The builder's own buffers on such a net go with their part.
proc load_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc net_span {net} {
  set box [$net getTermBBox]
  if {$box eq "NULL"} {
    return 0.0
  }
  return [um [expr {[$box dx] + [$box dy]}]]
}

proc split_span {iterms limit} {
  if {[llength $iterms] < 2 || [load_span $iterms] <= $limit} {
    return [list $iterms]
  }
  set halves {}
  foreach group [split_group $iterms] {
    lappend halves $group
  }
  if {[llength $halves] == 1} {
    set sorted [lsort -command {apply {{a b} {
      lassign [$a getAvgXY] f ax ay
      lassign [$b getAvgXY] f bx by
      expr {$ax + $ay < $bx + $by ? -1 : 1}
    }}} $iterms]
    set half [expr {[llength $sorted] / 2}]
    set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  set parts {}
  foreach half $halves {
    lappend parts {*}[split_span $half $limit]
  }
  return $parts
}

set cut 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [net_loads $net]
  set registers 0
  foreach load $loads {
    if {[[$load getMTerm] getName] in {CLK GATE_N} && ![is_gate [$load getInst]]} {
      incr registers
    }
  }
  if {$registers == 0 || [llength $loads] < 2} {
    continue
  }
  set parts [split_span $loads 250]
  if {[llength $parts] > 1 || [net_span $net] > 250} {
    foreach part $parts {
      clock_buffer $net $part sg13g2_buf_4 clock_cut_$cut [centroid $part]
      incr cut
    }
  }
}
puts "leaf nets cut to 250 um: $cut buffers"
detailed_placement

# Long nets above the leaves
# Trunk, tap and group nets drive gates, heads and buffers spread over the
# unit, and nothing above cut them. On full-6's final database (make
# clock-report, flow of 1f8e70a) 35 clock-network pins read over 150 ps at
# the typical corner, all on such nets: u_coef_store's gate group net
# (sg13g2_buf_16, loads over 790 x 919 um, its capture gates' CLK at
# 322 ps), the root net (814 x 790 um, 299 ps at a branch input) and the tap
# nets that the macro taps joined (975 x 503 um, 400 ps at the macro chains'
# delay cells). Extraction read these nets much slower than the placement
# estimate, so the subtrees below them came late at sign-off: the read-back
# registers under core_clk_tap_5's net, 0.28 ns later against the mean than
# estimated, failed port skew.
# Where a net is too long for any buffer, its loads are split: on full-6
# the sg13g2_buf_16 nets over 1,500 um across (driver included) read 170 to
# 322 ps, while shorter ones only needed a stronger buffer (see the slew
# check below). Each clock net without register loads that spans more than
# 1,200 um is cut: its loads are split by halving within 600 um and each
# part of several loads gets a buffer at its centre. Then every wire from
# the driver to a load or part buffer longer than 900 um (through the row's
# openings where it blocks) gets repeaters at even steps. A trial that cut
# every net over 700 um into 500 um parts with repeaters every 700 um put
# 0.41 ns more on the latest unit and left u_rotate's product gate
# 0.37 ns after the mean, below its unit gate, where balancing can only add
# delay (setup -0.243 ns after the tree). The balancing below counts the
# new delay.
set long_span 1200
set long_limit 600
set wire_limit 900
set long_nets {}
set long_index 0

proc long_name {net} {
  foreach clock {core_clk axi_clk} {
    if {[string match ${clock}_* [$net getName]]} {
      return ${clock}_long_$::long_index
    }
  }
  return clock_long_$::long_index
}

# Repeaters between a net's driver and one load, evenly along the straight
# line, where the wire is longer than the limit. Returns the net that drives
# the load afterwards.
proc repeat_to {net load {limit ""}} {
  if {$limit eq ""} {
    set limit $::wire_limit
  }
  lassign [output_location $net] dx dy
  lassign [$load getAvgXY] found lx ly
  set length [um [w_distance $dx $dy $lx $ly]]
  set count [expr {int(ceil($length / $limit)) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set location [list [expr {round($dx + $fraction * ($lx - $dx))}] [expr {round($dy + $fraction * ($ly - $dy))}]]
    set net [clock_buffer $net [list $load] sg13g2_buf_8 [long_name $net] $location]
    lappend ::long_nets $net
    incr ::long_index
  }
  return $net
}

proc in_trunk {net} {
  expr {[lsearch -exact $::trunk_nets $net] >= 0}
}

set long_sources {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq ""} {
    continue
  }
  set loads [net_loads $net]
  if {![llength $loads]} {
    continue
  }
  set registers 0
  foreach load $loads {
    if {[[$load getMTerm] getName] in {CLK GATE_N} && ![is_gate [$load getInst]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    lappend long_sources $net
  }
}
set long_parts 0
foreach net $long_sources {
  if {[net_span $net] <= $long_span} {
    continue
  }
  set loads [net_loads $net]
  set trunk [in_trunk $net]
  set parts [split_span $loads $long_limit]
  if {[llength $parts] > 1} {
    foreach part $parts {
      if {[llength $part] > 1} {
        set part_net [clock_buffer $net $part sg13g2_buf_8 [long_name $net] [centroid $part]]
        incr long_index
        incr long_parts
        lappend long_nets $part_net
        if {$trunk} {
          lappend trunk_nets $part_net
        }
      }
    }
    detailed_placement
  }
  foreach load [net_loads $net] {
    set fed [repeat_to $net $load]
    if {$trunk && $fed ne $net} {
      lappend trunk_nets $fed
    }
  }
}
detailed_placement
puts "long clock nets: $long_parts part buffers, [expr {$long_index - $long_parts}] repeaters"

# Openings in table B's row
# Groups are split by side of the row already; what still crosses it (a
# driver on one side feeding a group on the other) gets a buffer in the
# crossing or beyond an end of the row (clock_split.tcl).
set opening_nets {}
route_clocks_through_openings clock_opening
detailed_placement

# Trunk and group sizes
# Each trunk buffer, and each group buffer below a gate, is sized for the
# net it drives: sg13g2_buf_16 only where the net spans more than 1,200 um,
# sg13g2_buf_8 above 250 um.
foreach net [lsort -unique [concat $trunk_nets $group_nets $opening_nets $long_nets]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set span [net_span $net]
      set cell [expr {$span > 1200 ? "sg13g2_buf_16" : ($span > 250 ? "sg13g2_buf_8" : "sg13g2_buf_4")}]
      replace_cell [[$iterm getInst] getName] $cell
    }
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock slew by estimate
# The own clock report holds every clock-network pin to 150 ps at the
# typical corner. On full-6's clock stage (7cf85ea) the placement estimate
# read 175 clock pins over 200 ps at the slow corner, and 35 pins stayed over
# 150 ps at the typical corner on the final database, after the ECO had
# strengthened the register leaves. Compared pin by pin, the typical corner
# on extracted wires read 0.46 to 0.77 of the slow estimate where the
# buffer limits the slew, but 0.82 to 0.94 on nets over 600 um, where the
# wire does (u_coef_store's gate group net: 0.392 ns estimated, 0.323 ns
# extracted). Each clock net whose worst load reads more than 200 ps at the
# slow corner on the estimate gets its buffer one size up (sg13g2_buf_4 to
# _8 to _16). Before the balancing, a trunk net that is still over with
# sg13g2_buf_16 is cut: its loads are split within 400 um, each part of
# several loads gets a buffer at its centre, and a load more than 450 um
# away gets repeaters. Nets below the unit gates are not cut here: on the
# first run of this stage the cuts went on for three passes (24 nets), two
# of them on u_rotate's gate group net, and the product gate below it came
# out late with nothing to take back (setup -0.717 ns after the tree). After the
# balancing, the macro taps and the port moves, buffers below the trunk are
# only sized, so the balance holds. The trunk keeps its sizes then: on
# full-7 the resize of core_clk_tap_10 after the macro taps brought
# u_table_ctrl's unit gates 0.14 ns early, and the enable of its entry gate
# from bist_en missed setup by 0.053 ns at global routing. Gates and delay cells keep their size: a gate drives
# one buffer at its side, and a delay cell drives its next cell or a head.
# Trials that held nets over 600 um to 160 ps and to 180 ps met those
# limits on the estimate but put 0.20 to 0.22 mW more on the always-on
# tree than full-6's clock stage (30 sg13g2_buf_16 against 6), which takes
# the half-load power from 54.66% of full load on full-6 to about 55.0%
# against 55%. The power target comes first, so one limit of 200 ps holds
# for all nets, and the long nets rest on the cuts above.
proc slew_limit {net} {
  return 0.2
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach load [net_loads $net] {
    set worst [expr {max($worst, [get_property [get_pins [pin_name $load]] slew_max])}]
  }
  return $worst
}

proc cut_clock_net {net} {
  set parts [split_span [net_loads $net] 400]
  foreach part $parts {
    if {[llength $part] > 1 && [llength $parts] > 1} {
      lappend ::long_nets [clock_buffer $net $part sg13g2_buf_8 [long_name $net] [centroid $part]]
      incr ::long_index
    }
  }
  foreach load [net_loads $net] {
    repeat_to $net $load 450
  }
}

proc strengthen_clock_drivers {label {cut 0}} {
  set next [dict create sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set changed 0
    set over 0
    set cuts 0
    # Cuts go in before any buffer is resized in the pass.
    set resize {}
    set cut_nets {}
    foreach net [$::block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || [worst_load_slew $net] <= [slew_limit $net]} {
        continue
      }
      incr over
      set cell [[$driver getMaster] getName]
      if {!$cut && [in_trunk $net]} {
        continue
      }
      if {[dict exists $next $cell]} {
        lappend resize [$driver getName] [dict get $next $cell]
      } elseif {$cut && $cell eq "sg13g2_buf_16" && [in_trunk $net]} {
        lappend cut_nets $net
      }
    }
    foreach net $cut_nets {
      cut_clock_net $net
      incr cuts
    }
    foreach {name cell} $resize {
      replace_cell $name $cell
      incr changed
    }
    puts "clock slew $label pass $pass: $over nets over the limit at the slow corner, $changed drivers one size up, $cuts nets cut"
    if {!$changed && !$cuts} {
      break
    }
    if {$cuts} {
      detailed_placement
    }
    estimate_parasitics -placement
  }
}
strengthen_clock_drivers "before balancing" 1

# Balancing below the gates
# The builder balances each leaf net on its own, so the units and banks come
# out as far apart as their depths. Delay cells go right below each unit
# gate, and then below each bank gate, until the mean arrival of its
# registers at the slow corner meets the latest unit of its clock. They stop
# with their gate in idle. Chains are made of sg13g2_dlygate4sd3_1, which
# gives about 0.6 ns for the power of 0.2 ns in sg13g2_dlygate4sd1_1, and
# short cells for the rest. Both delays are measured on the earliest unit.
proc gate_output {inst} {
  return [[$inst findITerm GCLK] getNet]
}

proc place_chain {net delay} {
  delay_chain $net [net_loads $net] $delay [output_location $net]
}

# The delay of each cell is measured on the earliest unit, and the cell is
# taken out again before balancing.
proc calibrate_step {net kind cell} {
  set registers [registers_below $net]
  set before [mean_arrival $registers]
  set output [clock_buffer $net [net_loads $net] $cell clock_delay_$::delay_index [output_location $net]]
  incr ::delay_index
  estimate_parasitics -placement
  dict set ::delay_step $kind [expr {[mean_arrival $registers] - $before}]
  puts [format "%s delay cell %s: %.3f ns" $kind $cell [dict get $::delay_step $kind]]
  remove_clock_cell [driver_of $output]
  estimate_parasitics -placement
}

proc balance {targets} {
  foreach {net target} $targets {
    place_chain $net [expr {$target - [mean_arrival [registers_below $net]]}]
  }
  detailed_placement
  estimate_parasitics -placement
}

set target [dict create]
foreach clock {core_clk axi_clk} {
  set latest 0.0
  foreach inst [dict get $unit_gates $clock] {
    set latest [expr {max($latest, [mean_arrival [registers_below [gate_output $inst]]])}]
  }
  dict set target $clock $latest
}
puts "latest unit: $target"

set units {}
foreach clock {core_clk axi_clk} {
  foreach inst [dict get $unit_gates $clock] {
    lappend units [gate_output $inst] [dict get $target $clock]
  }
}
set earliest ""
foreach {net unused} $units {
  set mean [mean_arrival [registers_below $net]]
  if {$earliest eq "" || $mean < $earliest_mean} {
    set earliest $net
    set earliest_mean $mean
  }
}
calibrate_step $earliest long sg13g2_dlygate4sd3_1
calibrate_step $earliest short sg13g2_dlygate4sd1_1
balance $units

# Lower gates level by level, then the registers that a gate drives beside
# its lower gates
proc gate_depth {inst} {
  set depth 0
  set source [driver_of [[$inst findITerm CLK] getNet]]
  while {$source ne ""} {
    if {[is_gate $source]} {
      incr depth
      set source [driver_of [[$source findITerm CLK] getNet]]
    } elseif {[$source findITerm A] ne "NULL"} {
      set source [driver_of [[$source findITerm A] getNet]]
    } else {
      break
    }
  }
  return $depth
}

set levels [dict create]
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    set depth [gate_depth $inst]
    if {$depth > 0} {
      dict lappend levels $depth $inst
    }
  }
}
# A gate whose registers launch into long logic may be brought ahead of the
# target. The W row registers behind u_w_select_gate feed 4.9 ns of product
# logic in the rotation, and the data into them, from the read registers,
# has more than 4 ns to spare. On full-5's second global route (84ea7e2)
# they came 0.42 ns after the rotation's product registers on average.
# A negative lead holds a gate back. The product registers launch only into
# the rotation's final add, and on full-15's global route (745b8d1) that add
# had +0.29 ns where the W rows into row 1's products had +0.02 ns, with the
# W row registers clocked 0.59 ns after the product registers at the slow
# corner, so the product gate is held back by one short delay cell.
set gate_lead [dict create u_coef_store.u_w_select_gate.u_cell 0.25 u_rotate.u_product_gate.u_cell -0.2]
foreach depth [lsort -integer [dict keys $levels]] {
  set nets {}
  foreach inst [dict get $levels $depth] {
    set clock [get_property [lindex [get_property [lindex [registers_below [gate_output $inst]] 0] clocks] 0] name]
    set lead [expr {[dict exists $gate_lead [$inst getName]] ? [dict get $gate_lead [$inst getName]] : 0.0}]
    lappend nets [gate_output $inst] [expr {[dict get $target $clock] - $lead}]
  }
  balance $nets
}
set heads {}
foreach {clock net} $register_heads {
  lappend heads $net [dict get $target $clock]
}
balance $heads

# Ungated registers
# Their chains are always on. They are brought to the same mean as the
# gated registers all the same, because an early ungated register costs
# setup on every path into it from a gated one.
set heads {}
foreach item $ungated_heads {
  lassign $item clock net
  lappend heads $net [dict get $target $clock]
}
balance $heads

# Enables of the unit gates
# A unit gate takes its clock straight off its tap, while the registers that
# launch its enable hang on an ungated head balanced to the gated target, so
# the enable loses most of the tree's latency. Where a gate's enable has
# less than the setup margin, the delay chains of those heads give back
# cells, as far as setup into the heads' own registers allows.
set enable_margin 0.3
set head_of [dict create]
foreach item $ungated_heads {
  set net [lindex $item 1]
  foreach pin [registers_below $net] {
    dict set head_of [get_full_name [get_cells -of_objects $pin]] $net
  }
}

proc head_chain {net} {
  set cells {}
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm X] getNet]
  }
  return $cells
}

proc worst_setup_into {pins} {
  set paths [find_timing_paths -to [get_cells -of_objects $pins] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return 1e3
  }
  return [get_property [lindex $paths 0] slack]
}

foreach clock {core_clk axi_clk} {
  foreach inst [dict get $unit_gates $clock] {
    set enable [get_pins [$inst getName]/GATE]
    set slack [get_property $enable slack_max]
    if {$slack >= $enable_margin} {
      continue
    }
    set heads {}
    set paths [find_timing_paths -to $enable -path_delay max -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint]
    foreach path $paths {
      if {[get_property $path slack] >= $enable_margin
          || [catch {get_full_name [get_cells -of_objects [get_property $path startpoint]]} name]} {
        continue
      }
      if {[dict exists $head_of $name]} {
        lappend heads [dict get $head_of $name]
      }
    }
    foreach net [lsort -unique $heads] {
      set allowed [expr {[worst_setup_into [registers_below $net]] - $enable_margin}]
      set needed [expr {$enable_margin - $slack}]
      set removed 0.0
      foreach cell [head_chain $net] {
        set step [dict get $delay_step [expr {[[$cell getMaster] getName] eq "sg13g2_dlygate4sd3_1" ? "long" : "short"}]]
        if {$removed < $needed && $removed + $step <= $allowed} {
          remove_clock_cell $cell
          set removed [expr {$removed + $step}]
        }
      }
      estimate_parasitics -placement
      puts [format "%s enable %.3f ns: head %s gives back %.3f ns, setup into it allowed %.3f ns" \
        [$inst getName] $slack [$net getName] $removed $allowed]
    }
  }
}

# Enables from ports
# An enable that starts at a port, or at a register on no ungated head, gets
# no cells back that way. On flow run full-13's clock stage the control gate
# of u_table_ctrl read -0.89 ns from mac_slot, whose input delay counts from
# the mean register while the gate sits at its tap, 0.56 ns into the tree.
# Such a gate takes cells off the chain right below it and puts the same
# cells ahead of its clock pin, so that its registers keep their arrival and
# the enable gains the delay, less the early derate. The moved cells run in
# every cycle, 5 to 8 uW each at 150 MHz. They are named apart, so that the
# port trim (clock_trim.tcl) leaves them.
#
# The constraints here still count the input delays from the ideal edge, so
# a path from a port is charged the mean register arrival that the
# constraints read after the tree will give it.
set clock_mean [dict create]
foreach {clock port} {core_clk clk axi_clk axi_aclk} {
  dict set clock_mean $clock [mean_arrival [registers_below [[$block findBTerm $port] getNet]]]
}

proc enable_slack {inst mean} {
  set worst 1e3
  set paths [find_timing_paths -to [get_pins [$inst getName]/GATE] -path_delay max \
    -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint]
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    if {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]]} {
      set slack [expr {$slack - $mean}]
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

foreach clock {core_clk axi_clk} {
  foreach inst [dict get $unit_gates $clock] {
    set slack [enable_slack $inst [dict get $clock_mean $clock]]
    if {$slack >= $enable_margin} {
      continue
    }
    set registers [registers_below [gate_output $inst]]
    set before [mean_arrival $registers]
    set needed [expr {$enable_margin - $slack}]
    set moved 0.0
    set masters {}
    foreach cell [head_chain [gate_output $inst]] {
      if {0.95 * $moved >= $needed} {
        break
      }
      set master [[$cell getMaster] getName]
      set moved [expr {$moved + [dict get $delay_step [expr {$master eq "sg13g2_dlygate4sd3_1" ? "long" : "short"}]]}]
      lappend masters $master
      remove_clock_cell $cell
    }
    estimate_parasitics -placement
    set clock_pin [$inst findITerm CLK]
    set location [centroid [list $clock_pin]]
    foreach master $masters {
      clock_buffer [$clock_pin getNet] [list $clock_pin] $master clock_enable_delay_$::delay_index $location
      incr ::delay_index
    }
    estimate_parasitics -placement
    puts [format "%s enable %.3f ns: %d cells (%.3f ns) moved ahead of its clock pin, now %.3f ns; its registers %.3f ns, before %.3f ns" \
      [$inst getName] $slack [llength $masters] $moved [enable_slack $inst [dict get $clock_mean $clock]] \
      [mean_arrival $registers] $before]
    if {0.95 * $moved < $needed} {
      puts [format "WARNING %s enable still short: %.3f ns needed, %.3f ns in the chain below it" \
        [$inst getName] $needed $moved]
    }
  }
}
detailed_placement
estimate_parasitics -placement

# Macro taps
# Each macro gets a buffer beside its clock pins, fed through delay cells
# from the nearest trunk net that has room, so that A_CLK arrives the lead
# ahead of the mean of the macro's read registers. The read path from A_CLK
# binds, while the address has several nanoseconds to spare.
set macro_lead 0.30
set read_registers [dict create]
set macro_buffers [dict create]
set index 0
foreach inst $macros {
  set name [$inst getName]
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [net_loads [$iterm getNet]] {
      if {[[$load getInst] findITerm CLK] ne "NULL"} {
        lappend registers [get_pins [[$load getInst] getName]/CLK]
      }
    }
  }
  dict set read_registers $name $registers

  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach net $trunk_nets {
    # Only the core clock's trunk: a macro on the register clock's tree
    # turns every read into a crossing (table A's W macros on commit
    # dec4fd1, setup -1.317 ns into the core).
    if {[llength [net_loads $net]] >= 8 || ![string match core_clk_* [$net getName]]} {
      continue
    }
    lassign [output_location $net] x y
    set distance [w_distance $x $y $pin_x $pin_y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set offset [expr {$pin_y > [[$block getCoreArea] yCenter] ? -12.0 : 12.0}]
  set location [list $pin_x [expr {$pin_y + round($offset * $dbu)}]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] macro_clkbuf_$index]
  set macro_net [odb::dbNet_create $block macro_clk_$index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $macro_net
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] connect $macro_net
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  # The chosen net may lie far from the macro: on full-6 a tap net 975 um
  # long fed two macro chains and read 400 ps at their first delay cells.
  # Repeaters carry the clock to the macro's chain, which stays beside it.
  set feed [repeat_to $best [$buffer findITerm A]]
  estimate_parasitics -placement
  set short [expr {[mean_arrival $registers] - $macro_lead - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
  delay_chain $feed [list [$buffer findITerm A]] $short $location down
  dict set macro_buffers $name $buffer
  incr index
}
route_clocks_through_openings clock_opening_macro
detailed_placement
estimate_parasitics -placement

# Leads once all six taps are in
# A tap whose lead came out short loses the delay cell at the buffer's end
# of its chain, and short cells make up what that cell gave beyond the
# lead, less 20 ps so that the next pass does not take them out again.
proc read_lead {name} {
  expr {[mean_arrival [dict get $::read_registers $name]] - [get_property [get_pins $name/A_CLK] arrival_max_rise]}
}

dict for {name buffer} $macro_buffers {
  set input [$buffer findITerm A]
  for {set pass 0} {$pass < 4 && [read_lead $name] < $macro_lead} {incr pass} {
    set cell [driver_of [$input getNet]]
    if {![string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
      break
    }
    remove_clock_cell $cell
    estimate_parasitics -placement
    delay_chain [$input getNet] [list $input] [expr {[read_lead $name] - $macro_lead - 0.02}] [centroid [list $input]] down
    estimate_parasitics -placement
  }
  puts [format "%s A_CLK lead %.3f ns" $name [read_lead $name]]
}
detailed_placement
estimate_parasitics -placement

# Register clock delay
# The register tree is short and needs delay ahead of its root buffer. The
# chain is part of the trunk and always on. It first brings the mean to the
# core mean at the slow corner, which leaves it about 0.1 ns early at the
# fast corner, where delay cells give less than half their slow delay. It
# then grows or stays by what hold on the crossings needs in both directions
# at both corners, within the setup room from the register clock into the
# core, so that little is left to hold repair there.
proc crossing_slack {from to check corner} {
  set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] \
    -to [all_registers -clock $to -data_pins] -path_delay $check -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    return 1e3
  }
  return [get_property [lindex $paths 0] slack]
}

proc crossings {} {
  set slacks [dict create]
  foreach {name from to check corner} {
    hold_in_slow axi_clk core_clk min slow
    hold_in_fast axi_clk core_clk min fast
    setup_in axi_clk core_clk max slow
    hold_out_slow core_clk axi_clk min slow
    hold_out_fast core_clk axi_clk min fast
    setup_out core_clk axi_clk max slow
  } {
    dict set slacks $name [crossing_slack $from $to $check $corner]
  }
  return $slacks
}

set root [[$block findBTerm axi_aclk] getNet]
set fast_before [mean_clock_arrival axi_clk fast]
set slow_before [mean_clock_arrival axi_clk slow]
set short [expr {[mean_clock_arrival core_clk slow] - $slow_before}]
lassign [[$block findBTerm axi_aclk] getFirstPinLocation] found x y
set location [list $x [expr {$y - round(10 * $dbu)}]]
set root_loads [net_loads $root]
delay_chain $root $root_loads $short $location
detailed_placement
estimate_parasitics -placement

set fast_ratio [expr {([mean_clock_arrival axi_clk fast] - $fast_before) / max(0.1, [mean_clock_arrival axi_clk slow] - $slow_before)}]
set slacks [crossings]
set setup_margin 0.3
set setup_room [expr {[dict get $slacks setup_in] - $setup_margin}]

# The added delay is the one that leaves the worst of the four hold slacks
# highest, within the setup room.
proc worst_crossing_hold {slacks ratio extra} {
  expr {min([dict get $slacks hold_in_slow] + $extra, [dict get $slacks hold_in_fast] + $ratio * $extra,
    [dict get $slacks hold_out_slow] - $extra, [dict get $slacks hold_out_fast] - $ratio * $extra)}
}

set extra 0.0
for {set step 0.0} {$step <= $setup_room} {set step [expr {$step + 0.01}]} {
  if {[worst_crossing_hold $slacks $fast_ratio $step] > [worst_crossing_hold $slacks $fast_ratio $extra] + 1e-4} {
    set extra $step
  }
}
puts [format "register clock: crossings %s, fast ratio %.2f, added %.3f ns for a worst hold of %.3f ns" \
  $slacks $fast_ratio $extra [worst_crossing_hold $slacks $fast_ratio $extra]]
if {$extra >= 0.5 * [dict get $delay_step short]} {
  delay_chain [[lindex $root_loads 0] getNet] $root_loads $extra $location
  detailed_placement
  estimate_parasitics -placement
  puts "register clock: crossings after [crossings]"
}

strengthen_clock_drivers "after the macro taps"
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_ports.tcl]
