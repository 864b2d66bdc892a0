# Swap every plain flop for its scan twin, keeping its name and connections.
# The scan input first loops back from the flop's own output, so that shift
# holds state until the chains are stitched after global placement.

set scan_pairs {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_pairs $plain]} {
    continue
  }
  set master [$db findMaster [dict get $scan_pairs $plain]]
  set name [$inst getName]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  set output [[$scan findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_q"]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"
