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
