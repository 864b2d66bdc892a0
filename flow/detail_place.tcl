# mimo_det detailed placement and setup repair at the slow corner
source [file join [file dirname [info script]] lib.tcl]

open_stage global_place

detailed_placement
estimate_parasitics -placement

# Setup margin
# Flow run full-3 lost 0.6 ns between this stage and sign-off on the same
# paths, so the repair here works to 0.3 ns of slack.
repair_timing -setup -setup_margin 0.3 -repair_tns 100
remove_rebuffer_chains

# Repeaters again
# Setup repair and the chain removal take out repeaters that global placement
# put on long wires. A read-back net crossed 1.2 mm from the R row to the W
# channel without one, and read 0.9 ns on the placement estimates. The second
# setup repair keeps every buffer, so that it sizes the new repeaters.
repair_design -max_wire_length 400
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal

# Antenna diodes beside the gates that the macros drive
# The legalizer keeps three sites free to the right of each such gate, and a
# diode of its own takes the nearest free site (macro_diodes.tcl). The macro
# data inputs have theirs from the placement stage, and any that the repairs
# above took off a pin's net goes back to it.
source [file join [file dirname [info script]] macro_diodes.tcl]
pad_macro_sinks 3
detailed_placement
place_macro_diodes macro_diode {input sink}
pad_macro_sinks 0
supply_connect
check_placement
check_macro_diodes {input sink}

report_stage detail_place
save_stage detail_place
