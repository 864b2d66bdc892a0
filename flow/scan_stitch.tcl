# Stitch the scan flops into chains by location, after global placement.
# Each chain is a serpentine through bands of the die, one clock domain after
# the other, with a lockup latch where the domain changes. A synchronizer's
# first stage never ends a chain or a domain segment, because its output must
# reach only the second stage in functional mode.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock root of a pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Drives only through buffers from a reset port
proc reset_first_stage {inst} {
  set reset [$inst findITerm RESET_B]
  set net [$reset getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in {rst_n axi_aresetn}}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Scan flops by domain
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $root $inst
  if {[reset_first_stage $inst]} {
    lappend first_stages $inst
  }
}

# Serpentine order in bands of 50 um
proc serpentine {insts} {
  global dbu
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (50.0 * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Domains in a fixed order, smallest first so that every chain ends in the
# core domain, then cut into equal chains
set order {}
foreach root [lsort [dict keys $domains]] {
  lappend order [list [llength [dict get $domains $root]] $root]
}
set sequence {}
foreach item [lsort -integer -index 0 $order] {
  set root [lindex $item 1]
  foreach inst [serpentine [dict get $domains $root]] {
    lappend sequence [list $root $inst]
  }
}
set total [llength $sequence]
set length [expr {($total + $scan_chains - 1) / $scan_chains}]

# A first stage at a segment end swaps with its predecessor
proc segment_end {sequence index last} {
  if {$index == $last} {
    return 1
  }
  return [expr {[lindex $sequence $index 0] ne [lindex $sequence [expr {$index + 1}] 0]}]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [expr {$chain * $length}]
  set last [expr {min($total, $start + $length) - 1}]
  for {set index $last} {$index > $start} {incr index -1} {
    set inst [lindex $sequence $index 1]
    if {$inst in $first_stages && [segment_end $sequence $index $last]} {
      set previous [lindex $sequence [expr {$index - 1}]]
      lset sequence [expr {$index - 1}] [lindex $sequence $index]
      lset sequence $index $previous
    }
  }
}

# Tie-high for the latches' resets
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster $lockup_latch]
set high [odb::dbNet_create $block scan_lockup_high]
set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
[$tie findITerm L_HI] connect $high

proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_q"]
    $q connect $net
  }
  return $net
}

# Chains
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [expr {$chain * $length}]
  set last [expr {min($total, $start + $length) - 1}]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  for {set index $start} {$index <= $last} {incr index} {
    lassign [lindex $sequence $index] root inst
    if {$previous ne "" && [lindex $previous 0] ne $root} {
      set launch [lindex $previous 1]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain\_$latches"]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $high
      set source [odb::dbNet_create $block "scan_lockup_$chain\_$latches\_q"]
      [$latch findITerm Q] connect $source
      lassign [$launch getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      incr latches
    }
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $source
    set source [output_net $inst]
    set previous [list $root $inst]
  }

  # Chain output replaces the tie-off that the RTL gives the port
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $source
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
}
if {$latches} {
  $tie setPlacementStatus PLACED
} else {
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $high
}
puts "scan chains: $scan_chains of up to $length flops, $latches lockup latches"
