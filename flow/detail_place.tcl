# mimo_det detailed placement and setup repair at the slow corner
source [file join [file dirname [info script]] lib.tcl]

open_stage global_place

detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
remove_rebuffer_chains
detailed_placement
supply_connect
check_placement

report_stage detail_place
save_stage detail_place
