# Wire capacitance of every net and setup and hold slack of every endpoint,
# from one stage's database with one kind of parasitics
# DUMP_STAGE: a stage under build/mimo_det; DUMP_WITH: placement,
# global_route, merged (as the global-route stage times) or spef (the
# stage's extraction at sign-off's scale); DUMP_OUT: a file prefix.
source [file join [file dirname [info script]] .. flow lib.tcl]
set ::clock_tree_built 1
open_stage $::env(DUMP_STAGE)
set with $::env(DUMP_WITH)
set out $::env(DUMP_OUT)

switch $with {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  merged {
    estimate_parasitics -placement -spef_file $out.placement.spef
    estimate_parasitics -global_routing -spef_file $out.route.spef
    dict for {corner scale} $capacitance_scale {
      exec python3 [file join $root flow merge_spef.py] $out.placement_$corner.spef $out.route_$corner.spef \
        [expr {0.02 * $scale}] $out.merged_$corner.spef
      read_spef -corner $corner $out.merged_$corner.spef
    }
  }
  spef {
    read_parasitics [file join [stage_dir $::env(DUMP_STAGE)] $design.spef]
  }
  default {
    error "DUMP_WITH is placement, global_route, merged or spef, not $with"
  }
}
read_sdc $func_sdc

set file [open $out.nets w]
set scene [sta::find_scene slow]
foreach net [get_nets *] {
  puts $file "[get_full_name $net] [sta::Net_wire_capacitance $net $scene max]"
}
close $file
report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end > $out.setup
report_checks -corner fast -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end > $out.hold
