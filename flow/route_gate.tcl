# Entry conditions for detailed routing, read from the global-route figures

# Detailed routing takes over an hour, and what it can't mend costs an ECO,
# so it starts only from a global route with no overflow, setup within
# 50 ps, hold met in both modes and no electrical violation on the global
# routes. The file is read by detail_route.tcl, or by tclsh with a figures
# file as its argument.
if {![info exists route_figures]} {
  set route_figures [lindex $argv 0]
}
set route_limits {
  setup_wns_slow_ns    {>= -0.05}
  overflow_tracks      {== 0}
  hold_wns_slow_ns     {>= 0}
  hold_wns_fast_ns     {>= 0}
  shift_hold_slow_ns   {>= 0}
  shift_hold_fast_ns   {>= 0}
  slew_slow            {== 0}
  slew_fast            {== 0}
  capacitance_slow     {== 0}
  capacitance_fast     {== 0}
  fanout_slow          {== 0}
  fanout_fast          {== 0}
}

set channel [open $route_figures]
set route_values [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+(\S+)$} $line -> name value]} {
    dict set route_values $name $value
  }
}
close $channel

set route_misses {}
dict for {name limit} $route_limits {
  if {![dict exists $route_values $name]} {
    lappend route_misses "$name missing"
    continue
  }
  set value [dict get $route_values $name]
  lassign $limit relation bound
  if {![string is double -strict $value] || !([expr "$value $relation $bound"])} {
    lappend route_misses "$name $value (needs $relation $bound)"
  }
}
if {[llength $route_misses] > 0} {
  error "detailed routing not started, from $route_figures:\n  [join $route_misses "\n  "]"
}
puts "routing gate passed on $route_figures"
