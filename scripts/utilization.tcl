# Utilization of the routed design against the statement of work's 54 %; exits 1 outside the band
source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {variable default} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $default
}

set db_path [setting REPORT_DB [file join $build final $design.odb]]
set lowest [setting UTILIZATION_MIN 52.0]
set highest [setting UTILIZATION_MAX 56.0]
if {![file readable $db_path]} {
  fail "$db_path is missing"
}
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas in um2
# Fill and decap cells (class SPACER) are left out, since they only fill
# the rows that the design leaves free.
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set fillers 0
set filler_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller]} {
    incr fillers
    set filler_area [expr {$filler_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area <= 0.0 || $cells == 0} {
  fail "$db_path has no core area or no standard cells"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "database $db_path"
puts [format "%-22s %8s %12s" part count area_um2]
puts [format "%-22s %8d %12.0f" "standard cells" $cells $cell_area]
puts [format "%-22s %8d %12.0f" macros $macros $macro_area]
puts [format "%-22s %8d %12.0f" "fill (left out)" $fillers $filler_area]
puts [format "%-22s %8s %12.0f" core "" $core_area]
set met [expr {$utilization >= $lowest && $utilization <= $highest}]
puts [format "utilization %.2f %%, band %.1f to %.1f %%  %s" $utilization $lowest $highest \
  [expr {$met ? "met" : "MISS"}]]
if {!$met} {
  exit 1
}
