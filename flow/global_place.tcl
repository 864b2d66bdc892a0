# mimo_det global placement, scan stitching and electrical repair
source [file join [file dirname [info script]] lib.tcl]

open_stage pdn

# Read registers at the macros
# Every macro's data outputs are registered at its pin edge. Left to the
# placer, table B's R macro drove read registers up to 300 um away (78 fF
# at the typical corner, against the 64 fF limit of A_DOUT). Pins are
# 11.24 um apart and a register is 16.8 um wide, so the registers alternate
# between the first two rows outside the halo. They stay fixed through
# global placement and are legalized with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
set row_y0 [[$first_row getBBox] yMin]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set halo [expr {round($macro_halo * $dbu)}]
set read_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set rows_up [expr {int(ceil(double([$box yMax] + $halo - $row_y0) / $row_height))}]
    set row_ys [list [expr {$row_y0 + $rows_up * $row_height}] [expr {$row_y0 + ($rows_up + 1) * $row_height}]]
  } else {
    set rows_up [expr {int(floor(double([$box yMin] - $halo - $row_y0) / $row_height))}]
    set row_ys [list [expr {$row_y0 + ($rows_up - 1) * $row_height}] [expr {$row_y0 + ($rows_up - 2) * $row_height}]]
  }
  set outputs {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend outputs [list [[$iterm getBBox] xCenter] $iterm]
    }
  }
  set index 0
  foreach output [lsort -integer -index 0 $outputs] {
    lassign $output pin_x iterm
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$register eq $macro || ![[$register getMaster] isSequential]} {
        continue
      }
      set x [expr {($pin_x - [[$register getMaster] getWidth] / 2) / $site_width * $site_width}]
      $register setLocation $x [lindex $row_ys [expr {$index % 2}]]
      $register setPlacementStatus FIRM
      lappend read_registers $register
    }
    incr index
  }
}
puts "read registers placed at their macros: [llength $read_registers]"

# W row registers below the crossing
# The 96 registers of w_row0 and w_row1 take the selected W rows from the
# read registers in the W channel into the rotation's products, below table
# B's row. Left to the placer on flow run full-4 they lay on both sides of
# that row (x 177 to 970 um, y 930 to 1,372 um), and their clock tree,
# balanced on placement estimates that cross the macros, came out 1.9 ns
# late on the global routes, around the row: setup -1.162 ns into
# u_rotate.g_row[*].sum_q and carry_q, with 4.9 ns of product logic. They
# now sit in one block of 6 columns and 16 rows just south of table B's
# row, its east edge at the crossing's east edge, so that their clock stays
# on the rotation's side and the data crosses the row once, in the crossing,
# on the path from the read registers, which has a cycle of its own. Every
# second site column is left free for the selection logic and buffers.
set lower_w_y {}
set lower_w {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $w_macro} {
    continue
  }
  set y [[$macro getBBox] yMin]
  if {$lower_w_y eq "" || $y < $lower_w_y} {
    set lower_w_y $y
    set lower_w {}
  }
  if {$y == $lower_w_y} {
    lappend lower_w [list [[$macro getBBox] xMin] [[$macro getBBox] xMax]]
  }
}
set lower_w [lsort -integer -index 0 $lower_w]
if {[llength $lower_w] != 2} {
  error "table B's W row has [llength $lower_w] macros, expected 2"
}
set crossing_east [lindex $lower_w 1 0]
set w_columns 6
set w_rows 16
set column_pitch [expr {70 * $site_width}]
set top_row [expr {int(floor(double($lower_w_y - $halo - $row_y0) / $row_height)) - 1}]
set block_x0 [expr {($crossing_east - $w_columns * $column_pitch) / $site_width * $site_width}]
set w_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_coef_store\.w_row([01])\\\[(\d+)\\\]} [$inst getName] -> row bit] && [[$inst getMaster] isSequential]} {
    lappend w_registers [list [expr {$row * 48 + $bit}] $inst]
  }
}
if {[llength $w_registers] != 96} {
  error "found [llength $w_registers] W row registers, expected 96"
}
set index 0
foreach entry [lsort -integer -index 0 $w_registers] {
  set register [lindex $entry 1]
  set column [expr {$index / $w_rows}]
  set row [expr {$top_row - $index % $w_rows}]
  $register setLocation [expr {$block_x0 + $column * $column_pitch}] [expr {$row_y0 + $row * $row_height}]
  $register setPlacementStatus FIRM
  lappend read_registers $register
  incr index
}
puts "W row registers placed below the crossing: [llength $w_registers], x from [expr {$block_x0 / double($dbu)}] um, top row at [expr {($row_y0 + $top_row * $row_height) / double($dbu)}] um"

# Antenna diodes at the macro inputs
# One diode for each macro input other than a clock input goes on the free
# site nearest the pin, beyond the keep-out ring, and stays fixed there, so
# that the placer puts the cells around them (macro_diodes.tcl). Placed after
# the cells, they found no free site within reach of 349 pins and gates
# where the registers crowd table A's R macro (trial on full-16's placement
# at adb10c8).
source [file join $root flow macro_diodes.tcl]
place_macro_diodes macro_diode input FIRM

global_placement -timing_driven -routability_driven -density 0.62
foreach register $read_registers {
  $register setPlacementStatus PLACED
}
source [file join $root flow scan_stitch.tcl]
supply_connect

# Tie cells
# Every flop without a reset has its RESET_B tied high, and synthesis leaves
# one sg13g2_tiehi for all of them (8,732 loads in flow run full-1), which
# repair skips as a constant net. Each load gets a tie cell of its own.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# The placer's buffers and the tie split leave some diodes on the driver's
# side of their macro pin's net: those go back to the pin's net, and any pin
# still without one gets a new diode (macro_diodes.tcl).
place_macro_diodes macro_diode input FIRM
check_macro_diodes input
supply_connect

# Port buffers. The tool skips scan_en and scan_mode, which are under case
# analysis in the flow's mode, so those two get theirs with the clock tree.
buffer_ports -inputs -outputs

# Repeaters every 400 um at most. Without them the memory-test read-back,
# which crosses the die from the macros to the north pins, kept weak drivers
# on long wires that timing repair did not mend.
estimate_parasitics -placement
repair_design -max_wire_length 400
supply_connect

report_stage global_place
save_stage global_place
