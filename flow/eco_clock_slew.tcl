# mimo_det: slew on the clock network of a routed stage at the typical corner
#
# Sign-off's clock-pin slew and the project's clock report judge 150 ps at
# the typical corner, on register and macro clock pins and, in the clock
# report, on every pin of the clock network. The ECO session loads the slow
# and fast corners only, and on full-9's final database the pins over the
# limit read 0.74 to 0.88 of their slow-corner slew at the typical corner
# (wire-bound pins scale less than cell-bound ones), so no slow-corner bound
# stands for it.
# This session therefore reads the typical corner alone, as the clock report
# does, and lists each clock net with a load pin over SLEW_LIMIT_NS.
#
# Inputs (environment): SLEW_DB, SLEW_SPEF, SLEW_OUT, SLEW_LIMIT_NS.
# Output: one line 'limit_ns <limit>', one 'pins_over <count>' (every pin of
# the network, outputs and register clock pins too), one 'worst_ns <slew>
# <pin>' over the whole network, then one line a net
# whose input pins other than register and macro clock pins exceed the
# limit: net name, driver instance, driver cell, worst load slew in ns and
# the worst load pin, each a Tcl list element. Exits 1 on a missing input
# or an unparsed value.
source [file join [file dirname [info script]] setup.tcl]
set threads $route_threads

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach variable {SLEW_DB SLEW_SPEF SLEW_OUT SLEW_LIMIT_NS} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
set limit $::env(SLEW_LIMIT_NS)
if {![string is double -strict $limit] || $limit <= 0} {
  fail "SLEW_LIMIT_NS '$limit' is not a positive number"
}
set typ_libs [list $cell_libs/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $kit/sg13g2_sram/lib/${w_macro}_typ_1p20V_25C.lib \
                   $kit/sg13g2_sram/lib/${r_macro}_typ_1p20V_25C.lib]
foreach path [list $::env(SLEW_DB) $::env(SLEW_SPEF) $func_sdc {*}$typ_libs] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

set_thread_count $threads
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(SLEW_SPEF)

# Every input pin of the clock network, as the clock report walks it
set pins_over 0
set worst_slew 0.0
set worst_pin -
set nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || abs($slew) > 1e6} {
    fail "unparsed slew '$slew' at [get_full_name $pin]"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew <= $limit} {
    continue
  }
  incr pins_over
  # Register and macro clock pins are the leaf step's (eco_clock.tcl), which
  # judges them at the slow corner
  if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "no net at [get_full_name $pin]"
  }
  set name [[$iterm getNet] getName]
  if {![dict exists $nets $name] || [lindex [dict get $nets $name] 0] < $slew} {
    dict set nets $name [list $slew [get_full_name $pin]]
  }
}

set block [ord::get_db_block]
set lines [list "limit_ns $limit" "pins_over $pins_over" [list worst_ns [format %.3f $worst_slew] $worst_pin]]
dict for {name item} $nets {
  lassign $item slew pin
  set dbnet [$block findNet $name]
  if {$dbnet eq "NULL"} {
    fail "net $name is not in the database"
  }
  set driver ""
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    lappend lines [list net $name - - [format %.3f $slew] $pin]
  } else {
    lappend lines [list net $name [$driver getName] [[$driver getMaster] getName] \
      [format %.3f $slew] $pin]
  }
}
set channel [open $::env(SLEW_OUT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
