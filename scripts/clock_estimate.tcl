# Clock-network slew and port-register offsets of a stage database on given parasitics, slow corner
# Usage: DB=build/mimo_det/global_route/mimo_det.odb SPEF=build/mimo_det/global_route/merged_slow.spef openroad -exit -no_init scripts/clock_estimate.tcl
source [file join [file dirname [info script]] .. flow setup.tcl]

foreach variable {DB SPEF} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL $variable is not set to a readable file"
    exit 1
  }
}

foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(SPEF)

# Clock network
set over 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > 0.2} {
    incr over
  }
}
puts [format "clock-network pins over 0.200 ns: %d, worst %.3f ns at %s" $over $worst $worst_pin]

# Port registers of both modes
proc add_port_registers {names} {
  foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] {
    dict set names [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set names [get_full_name $cell] 1
  }
  return $names
}
set ports [add_port_registers [dict create]]
set scan [get_ports {scan_en scan_mode}]
unset_case_analysis $scan
set_case_analysis 1 $scan
set ports [add_port_registers $ports]
unset_case_analysis $scan
set_case_analysis 0 $scan

# Offsets from each clock's mean, midway between early and late
set arrivals [dict create]
set offsets {}
foreach pin [all_registers -clock_pins] {
  set clock [get_property [lindex [get_property $pin clocks] 0] name]
  set middle [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  dict lappend arrivals $clock $middle
  set name [get_full_name [$pin instance]]
  if {[dict exists $ports $name]} {
    lappend offsets [list $clock $middle $name]
  }
}
set rows {}
foreach row $offsets {
  lassign $row clock middle name
  set values [dict get $arrivals $clock]
  lappend rows [list [expr {$middle - [tcl::mathop::+ {*}$values] / [llength $values]}] $clock $name]
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
  puts [format "port register %+.3f ns %s %s" {*}$row]
}
foreach row [lrange [lsort -real -increasing -index 0 $rows] 0 2] {
  puts [format "port register %+.3f ns %s %s" {*}$row]
}
