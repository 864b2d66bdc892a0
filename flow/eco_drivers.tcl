# mimo_det: strong drivers for overloaded nets, for the ECO
#
# In the ECO session the wires come from the SPEF, and the resizer cannot
# buffer a net there (RSZ-0075, makeBufferedNet failed, with no estimated
# parasitics), so sizing alone is left. On full-2 that left nets like the
# bist_rdata mux's, where an o21ai_1 or a buf_2 drives a millimetre of wire
# (0.27 pF, slew up to 1.3 ns at the slow corner): 119 drivers on failing
# paths had a slew over 0.5 ns. After the ECO's own repair, 88 signal
# drivers still had a slew over 1.2 ns (up to 2.98 ns at a w_row0 data pin,
# over the kit's 2.507 ns), and a macro's A_REN read 0.629 ns against its
# 0.595 ns. A driver is strengthened when its slew at the slow corner is
# over path_limit on a failing path, over any_limit anywhere, or when a
# macro pin that it drives is over macro_limit: a buffer becomes
# sg13g2_buf_16, and any other cell gets one sg13g2_buf_16 beside it for
# all its loads. Clock nets are left alone. Returns the count.

proc strengthen_slow_drivers {path_limit any_limit macro_limit prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Pin names first: a path found here is invalid once any property is read
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max 0 -corner slow] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port] && [$pin is_driver]} {
        dict set names [get_full_name $pin] 1
      }
    }
  }
  set drivers {}
  set on_paths 0
  foreach name [dict keys $names] {
    set pin [get_pins $name]
    if {[get_property $pin slew_max] <= $path_limit} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set drivers [$net getName] [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] $net]
    incr on_paths
  }
  set elsewhere 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $drivers [$net getName]]} {
      continue
    }
    set driver ""
    set macro_slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set macro_slew [expr {max($macro_slew, $slew)}]
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slew_max]
    if {$slew > $any_limit || $macro_slew > $macro_limit} {
      dict set drivers [$net getName] [list [$driver getInst] $net]
      incr elsewhere
    }
  }
  set drivers [dict values $drivers]
  set swapped 0
  set inserted 0
  foreach item $drivers {
    lassign $item inst net
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $cell]} {
      if {$cell ne "sg13g2_buf_16"} {
        replace_cell [$inst getName] sg13g2_buf_16
        incr swapped
      }
    } else {
      lassign [$inst getLocation] x y
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_$inserted
      incr inserted
    }
  }
  puts "slow drivers: $on_paths on failing paths, $elsewhere elsewhere; $swapped buffers resized, $inserted buffers inserted"
  return [expr {$swapped + $inserted}]
}
