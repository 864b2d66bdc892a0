# mimo_det power grid: Metal1 rails, Metal5 and TopMetal1 straps, SRAM grids
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] macro_metal.tcl]

open_stage floorplan
supply_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. TopMetal1 carries the block's supply pins, and TopMetal2 is left
# to the chip. Straps of opposite nets keep 5 um apart, as wide top-metal
# lines must. The Metal5 straps run between two rails, because a strap over a
# rail would cut that rail's via stacks to TopMetal1 along its whole length.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set row_height 3.78
set m5_width 1.0
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch [expr {26 * $row_height}] \
  -offset [expr {10.5 * $row_height - $m5_width / 2}] -spacing [expr {13 * $row_height - $m5_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 5.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids. The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 over
# their full height or part of it, and the stripes sit where every pin of
# either orientation is crossed by one of its own net.
define_pdn_grid -name sram -macro -cells [list $w_macro $r_macro] -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 9.0 -pitch 24.0 -offset 4.5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
supply_connect

# Metal4 over the SRAMs and Metal5 beside their edges, for the router
close_macro_metal
report_stage pdn 0
save_stage pdn
