# mimo_det global placement, scan stitching and electrical repair
source [file join [file dirname [info script]] lib.tcl]

open_stage pdn

global_placement -timing_driven -routability_driven -density 0.62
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
