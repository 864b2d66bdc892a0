# mimo_det global placement, scan stitching and electrical repair
source [file join [file dirname [info script]] lib.tcl]

open_stage pdn

global_placement -timing_driven -routability_driven -density 0.62
source [file join $root flow scan_stitch.tcl]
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
