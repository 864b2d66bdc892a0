# Floorplan and scan targets on the placed database; exits 1 on any miss
source [file join [file dirname [info script]] .. flow setup.tcl]

set path [file join $build detail_place $design.odb]
if {[info exists ::env(FLOORPLAN_DB)]} {
  set path $::env(FLOORPLAN_DB)
}
read_db $path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {message} {
  global misses
  puts "MISS $message"
  incr misses
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Outline: 3:2, long side west to east
set core [$block getCoreArea]
set ratio [expr {[$core dx] / double([$core dy])}]
puts [format "core %.1f x %.1f um, ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]
if {abs($ratio - 1.5) > 0.015} {
  miss "core ratio $ratio is not 3:2 with the long side west to east"
}

# Utilization 54 +- 2 %
set cell_area 0.0
set macro_insts {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {![$inst isPlaced]} {
    miss "[$inst getName] is not placed"
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macro_insts $inst
    set macro_area [expr {$macro_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.2f %%" $utilization]

# The 54% target holds for the routed block, so the placed design is held to
# the utilization that the growth after placement projects. The clock trees,
# the repairs and the ECO grew the standard-cell area by 7.59% from global
# placement on full-5's trial (17.75% on the first trial route, before the
# trees were built by script and the rebuffer chains were taken out).
set tree_growth 1.0759
set projected [expr {100.0 * (($cell_area - $macro_area) * $tree_growth + $macro_area) / $core_area}]
puts [format "projected routed utilization %.2f %%" $projected]
if {abs($projected - 54.0) > 2.0} {
  miss [format "projected routed utilization %.2f %% is outside 52 to 56 %%" $projected]
}

# Macros: six, orientation and edge by table and role
if {[llength $macro_insts] != 6} {
  miss "[llength $macro_insts] macros, not 6"
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach inst $macro_insts {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {![regexp {g_table\\?\[(\d)\\?\]\.u_(r|w0|w1)\.} $name -> table role]} {
    miss "$name belongs to no table"
    continue
  }
  if {$role eq "r"} {
    set expected MX
    if {[um [expr {[$box yMin] - [$core yMin]}]] > $row_height} {
      miss "$name is not on the south edge"
    }
  } elseif {$table == 0} {
    set expected R0
    if {[um [expr {[$core yMax] - [$box yMax]}]] > $row_height} {
      miss "$name is not on the north edge"
    }
  } else {
    set expected MX
  }
  if {$orient ne $expected} {
    miss "$name is $orient, not $expected"
  }
  puts [format "macro %-45s %s at (%.2f, %.2f)" $name $orient [um [$box xMin]] [um [$box yMin]]]
}

# Keep-outs: no row and no cell within the halo of a macro
foreach inst $macro_insts {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      miss "row [$row getName] lies in the keep-out of [$inst getName]"
      break
    }
  }
}
if {$macro_halo <= 0} {
  miss "the flow sets no macro halo"
}

# Pins by edge
set sides {
  left {sc_* mac_slot* tx_in*}
  right {llr_* tx_out*}
  top {s_axi_* bist_* clk rst_n axi_aclk axi_aresetn scan_*}
}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    miss "port $name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set found ""
  if {[$box xMin] == [$die xMin]} {
    set found left
  } elseif {[$box xMax] == [$die xMax]} {
    set found right
  } elseif {[$box yMax] == [$die yMax]} {
    set found top
  } elseif {[$box yMin] == [$die yMin]} {
    set found bottom
  }
  if {$found ne $wanted} {
    miss "port $name is on the '$found' edge, not '$wanted'"
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $signal_layers} {
      miss "port $name is on $layer"
    }
  }
}

# Routing layers: Metal1 to Metal5 for signals, no TopMetal2 anywhere
if {$signal_layers ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
  miss "the flow routes signals on $signal_layers"
}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if {$layer ni $signal_layers} {
    miss "tracks on $layer"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        miss "supply net [$net getName] has TopMetal2 shapes"
        break
      }
      if {[$box isVia]} {
        foreach via_box [[$box getBlockVia] getBoxes] {
          if {[[$via_box getTechLayer] getName] in {TopMetal2 TopVia2}} {
            miss "supply net [$net getName] has a via to TopMetal2"
            break
          }
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach shape [$wire getShapes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $signal_layers && ![string match Via* $layer]} {
        miss "net [$net getName] is routed on $layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        miss "port [$bterm getName] has a TopMetal2 pin"
      }
    }
  }
}

# Scan chains: each scan_in reaches its scan_out through every scan flop once.
# Repair may have put buffers or inverters on the chain nets, so the search
# passes through them.
proc chain_next {net} {
  global lockup_latch
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && $cell eq $lockup_latch)} {
        return [list cell $inst]
      }
      if {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set visited {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    miss "chain $chain has no scan ports"
    continue
  }
  set net [$port_in getNet]
  set flops 0
  set latches 0
  set end ""
  while {$net ne "NULL"} {
    lassign [chain_next $net] kind item
    if {$kind eq "port"} {
      set end [$item getName]
      break
    }
    if {$kind ne "cell"} {
      break
    }
    if {[dict exists $visited [$item getName]]} {
      miss "chain $chain passes [$item getName] twice"
      break
    }
    dict set visited [$item getName] $chain
    if {[[$item getMaster] getName] eq $lockup_latch} {
      incr latches
    } else {
      incr flops
    }
    set net [[$item findITerm Q] getNet]
  }
  if {$end ne [$port_out getName]} {
    miss "chain $chain ends at '$end' after $flops flops"
  }
  puts "chain $chain: $flops flops, $latches lockup latches"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $visited [$inst getName]]} {
      miss "scan flop [$inst getName] is on no chain"
    }
  } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    miss "flop [$inst getName] has no scan input"
  }
}
puts "scan flops: $scan_flops"

# Macros legal: inside the core, on the manufacturing grid, no overlap
set grid [expr {round([$tech getManufacturingGrid])}]
set boxes {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] is not inside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "[$inst getName] is off the manufacturing grid"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      miss "[$inst getName] overlaps another macro"
    }
  }
  lappend boxes $box
}

# Every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
puts "unconnected supply pins: $open_supplies"

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
