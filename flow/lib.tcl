# Flow library: loading, timing setup, reports and saving a stage

source [file join [file dirname [info script]] setup.tcl]

# Capacitance of each corner against the nominal extraction
set capacitance_scale [dict create slow 1.12 fast 0.88]

proc stage_dir {stage} {
  global build
  file mkdir [file join $build $stage]
  return [file join $build $stage]
}

# Both corners carry the macros' own views
proc read_corners {} {
  global corner_libs
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_views {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_corners
}

proc setup_timing {} {
  global func_sdc dont_use threads capacitance_scale
  set_thread_count $threads
  read_sdc $func_sdc

  # The technology LEF gives about half the capacitance that extraction
  # finds on this block, and placement repaired on it missed setup by up to
  # 3 ns once routed. Estimates therefore use values fitted to the extracted
  # routes of an earlier run (28,000 nets, via resistance folded into each
  # layer), scaled for each corner as the extraction is.
  dict for {corner scale} $capacitance_scale {
    foreach {layer resistance capacitance} {
      Metal1 3.87e-3 1.54e-4
      Metal2 3.87e-3 1.54e-4
      Metal3 1.28e-3 1.88e-4
      Metal4 0.90e-3 1.48e-4
      Metal5 0.87e-3 2.01e-4
    } {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
    set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
  }
  set_dont_use $dont_use
}

# Extracted parasitics
# The extraction rules are nominal. Sign-off times the slow corner with 1.12
# times the extracted capacitance and the fast corner with 0.88 times (the
# C_UNIT of its SPEF), and read unscaled, the flow's slow corner read the
# memory-test read-back 0.3 ns better than sign-off on flow run full-3. Each
# corner therefore reads a copy of the SPEF with its own capacitance unit.
proc read_parasitics {spef} {
  global capacitance_scale
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regexp -indices -line {^\*C_UNIT\s+(\S+)\s+PF\s*$} $text -> unit]} {
    error "$spef has no C_UNIT line in pF"
  }
  set nominal [string range $text {*}$unit]
  dict for {corner scale} $capacitance_scale {
    set copy "[file rootname $spef]_$corner.spef"
    set file [open $copy w]
    puts -nonewline $file [string replace $text {*}$unit [expr {$nominal * $scale}]]
    close $file
    read_spef -corner $corner $copy
  }
}

proc open_stage {stage} {
  global design signal_layers
  read_corners
  read_db [file join [stage_dir $stage] $design.odb]
  setup_timing
  set_routing_layers -signal [lindex $signal_layers 1]-[lindex $signal_layers end]
}

proc supply_connect {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Cells, area and timing of a stage, one value a line
proc report_stage {stage {placed 1}} {
  global design
  set dir [stage_dir $stage]
  set block [ord::get_db_block]

  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]

  if {$placed} {
    estimate_parasitics -placement
  }
  set figures [list \
    stage $stage \
    cells $cells \
    cell_area_um2 [format %.0f $cell_area] \
    macro_area_um2 [format %.0f $macro_area] \
    core_area_um2 [format %.0f $core_area] \
    utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    setup_wns_slow_ns [format %.3f [sta::worst_slack -max -corner slow]] \
    setup_tns_slow_ns [format %.3f [sta::total_negative_slack -max -corner slow]] \
    hold_wns_fast_ns [format %.3f [sta::worst_slack -min -corner fast]]]
  set report [open [file join $dir figures.txt] w]
  foreach {name value} $figures {
    puts $report [format "%-20s %s" $name $value]
    puts [format "%-20s %s" $name $value]
  }
  close $report

  report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -format end > [file join $dir setup_endpoints.txt]
  report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
    -format full_clock_expanded > [file join $dir setup_paths.txt]
  report_checks -path_delay min -corner fast -group_path_count 5 > [file join $dir hold_paths.txt]
  report_cell_usage -file [file join $dir cell_usage.txt]
}

# Setup repair can string dozens of rebuffer cells in a row on a side path
# and then fail on that path. Chains of more than three are taken out, and
# the names go to remove_buffers one by one, because an empty or unmatched
# argument strips every buffer of the block.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set next {}
  set has_previous {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
  set removed {}
  dict for {head following} $next {
    if {[dict exists $has_previous $head]} {
      continue
    }
    set chain [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] > 3} {
      lappend removed {*}$chain
    }
  }
  puts "rebuffer chains: [llength $removed] cells removed"
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
}

proc save_stage {stage} {
  global design
  set dir [stage_dir $stage]
  write_db [file join $dir $design.odb]
}
