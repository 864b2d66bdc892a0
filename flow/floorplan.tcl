# mimo_det floorplan: outline, tracks, macros, keep-outs and pins
source [file join [file dirname [info script]] lib.tcl]

read_views
read_verilog [file join $build synth $design.v]
link_design $design
setup_timing

# ABC buffers go, then the scan swap, which must come before the power grid
remove_buffers
source [file join $root flow scan_replace.tcl]

# Outline, 3:2 with the long side west to east. The core corner sits on the
# row and track grids (0.48 x 0.42 um) so that rows and tracks line up, the
# width is a whole number of sites and the height of rows. The size is
# derived in the specification (Floorplan).
set core_width 2310.72
set core_height 1542.24
set core_margin_x 10.08
set core_margin_y 11.34
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' own grid
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Macros by master, tables by hierarchy (g_table[0] is table A)
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc snap {value pitch origin} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc place_at {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $w_macro $r_macro]} {
    continue
  }
  if {![regexp {g_table\\?\[(\d)\\?\]\.u_(r|w0|w1)\.} [$inst getName] -> table role]} {
    error "macro [$inst getName] is in no table"
  }
  dict set macros $table $role $inst
}

set db [ord::get_db]
set w_width [expr {[[$db findMaster $w_macro] getWidth] / double($dbu)}]
set r_width [expr {[[$db findMaster $r_macro] getWidth] / double($dbu)}]
set macro_height [expr {[[$db findMaster $w_macro] getHeight] / double($dbu)}]

# W block at the north-west. Table A's row sits on the north edge with its
# pins down, table B's row faces it with its pins up across the channel.
# A crossing of 60 um between the two macros of each row lets the W read
# data leave the channel southwards to the rotation. Metal2 and Metal3 are
# obstructed over the macros and Metal4 nearly so, and with the macros 4.8 um
# apart the data ran out of the channel's ends: on flow run full-4's global
# routes a W row register's nets went around table B's row (0.75 pF, setup
# -6.6 ns).
set w_west_gap 60.0
set w_channel 120.0
set w_crossing 60.0
set upper_y [snap [expr {$core_y1 - $macro_height}] $row_height $core_y0]
set lower_y [snap [expr {$upper_y - $w_channel - $macro_height}] $row_height $core_y0]
set x [snap [expr {$core_x0 + $w_west_gap}] $site_width $core_x0]
foreach role {w0 w1} {
  place_at [dict get $macros 0 $role] $x $upper_y R0
  place_at [dict get $macros 1 $role] $x $lower_y MX
  set x [snap [expr {$x + $w_width + $w_crossing + $site_width - 1e-6}] $site_width $core_x0]
}
set w_block_east [expr {$x - $w_crossing}]
set macro_gap 4.8

# R row centred on the south edge, pins up towards the lanes
set x [snap [expr {($core_x0 + $core_x1 - 2 * $r_width - $macro_gap) / 2}] $site_width $core_x0]
foreach table {0 1} {
  place_at [dict get $macros $table r] $x $core_y0 MX
  set x [snap [expr {$x + $r_width + $macro_gap + $site_width - 1e-6}] $site_width $core_x0]
}

# Keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The W macros' address, clock and strobe pins sit in a cluster of about 30 um
# in the middle of the pin edge, and global routing overflowed there. A soft
# blockage in front of each cluster keeps the placer's cells out of the way.
set pin_edge_depth 30.0
set cluster_margin 25.0
foreach inst [list {*}[dict values [dict get $macros 0]] {*}[dict values [dict get $macros 1]]] {
  if {[[$inst getMaster] getName] ne $w_macro} {
    continue
  }
  set x0 1e9
  set x1 -1e9
  foreach iterm [$inst getITerms] {
    if {![regexp {^A_(BIST_)?(ADDR|CLK|MEN|WEN|REN|EN)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set y0 [expr {$y1 - $pin_edge_depth}]
  } else {
    set y0 [expr {[$box yMax] / double($dbu) + $macro_halo}]
    set y1 [expr {$y0 + $pin_edge_depth}]
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($x0 - $cluster_margin) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x1 + $cluster_margin) * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# Pins by edge. The pass-through band lies just above the R row, and the
# north pins stay east of the W block, whose edge holds no routing.
set corridor_height 240.0
set corridor_y0 [expr {$core_y0 + $macro_height + $macro_halo}]
set corridor_y1 [expr {$corridor_y0 + $corridor_height}]
set top_y [expr {$lower_y - $macro_halo}]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set_io_pin_constraint -pin_names [ports {tx_in*}] -region left:$corridor_y0-$corridor_y1
set_io_pin_constraint -pin_names [ports {sc_* mac_slot*}] -region left:$corridor_y1-$top_y
set_io_pin_constraint -pin_names [ports {tx_out*}] -region right:$corridor_y0-$corridor_y1
set_io_pin_constraint -pin_names [ports {llr_*}] -region right:$corridor_y1-[expr {$core_y1 - $macro_halo}]
set_io_pin_constraint -pin_names [ports {s_axi_* bist_* clk rst_n axi_aclk axi_aresetn scan_*}] \
  -region top:[expr {$w_block_east + $macro_halo}]-[expr {$core_x1 - $macro_halo}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Pass-through stages
# Each stage's flops are fixed at their own edge, on the row nearest their
# pin, because the placer pulled the west stage towards the east one and the
# 3.6 ns port budget went on 1 mm of port wire. The hop between the stages
# then crosses the die in a whole cycle. A 10 um strip by the core edge is
# left for the port buffers, a whole number of sites wide.
set port_strip 10.08
set column_gap 0.96
set rows_by_y {}
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] [$row getOrient]
}
proc place_stage {stage port edge} {
  global block dbu core_x0 core_x1 core_y0 row_height port_strip column_gap rows_by_y
  set taken {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^$port\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      continue
    }
    set flop [$block findInst "$stage.data_out\[$bit\]\$_DFF_P_"]
    if {$flop eq "NULL"} {
      set flop [$block findInst "$stage.data_out\\\[$bit\\\]\$_DFF_P_"]
    }
    if {$flop eq "NULL"} {
      error "no flop for [$bterm getName] in $stage"
    }
    set width [expr {[[$flop getMaster] getWidth] / double($dbu)}]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set row [expr {round(($pin_y / double($dbu) - $core_y0 - $row_height / 2) / $row_height)}]
    set column [expr {[dict exists $taken $row] ? [dict get $taken $row] : 0}]
    dict set taken $row [expr {$column + 1}]
    set y [expr {round(($core_y0 + $row * $row_height) * $dbu)}]
    if {$edge eq "west"} {
      set x [expr {$core_x0 + $port_strip + $column * ($width + $column_gap)}]
    } else {
      set x [expr {$core_x1 - $port_strip - ($column + 1) * $width - $column * $column_gap}]
    }
    $flop setOrient [dict get $rows_by_y $y]
    $flop setLocation [expr {round($x * $dbu)}] $y
    $flop setPlacementStatus FIRM
  }
}
place_stage u_tx_west tx_in west
place_stage u_tx_east tx_out east

supply_connect
report_stage floorplan 0
save_stage floorplan
