# Synthesis of mimo_det to the slow-corner cells
yosys -import
source [file join [file dirname [info script]] setup.tcl]
set out $build/synth
file mkdir $out
set cell_lib [lindex [dict get $corner_libs slow] 0]

# Cells and macros as black boxes
read_liberty -lib $cell_lib
foreach lib [lrange [dict get $corner_libs slow] 1 end] {
  read_liberty -lib $lib
}

# RTL
set sources [lsort [glob $root/rtl/*.sv]]
read_slang --top $design --ignore-assertions {*}$sources
hierarchy -check -top $design

# Generic synthesis
synth -flatten -top $design -booth -run :fine
opt -full
synth -top $design -run fine:check -noabc

# Flops keep their RTL names for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean

# Mapping. Scan flops come later, from the swap in the floorplan stage.
set dont_use_args {}
foreach cell [concat $dont_use sg13g2_dfrbp_2 sg13g2_sdf*] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# ABC maps with &nf between rounds of restructuring, because a single map
# pass left the lanes' 20-bit adds and compares as chains of 35 to 40 gates.
abc -script [file join $root flow abc.script] -liberty $cell_lib {*}$dont_use_args \
  -constr $out/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
opt_clean -purge

# Checks and counts
tee -o $out/check.txt check -assert -mapped
tee -o $out/stat.txt stat -liberty $cell_lib

proc count {selection} {
  global design
  return [llength [tee -q -s result.string select -list $design/$selection]]
}
set total [count t:sg13g2_*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tie*]
set flops [count t:sg13g2_*df*]
set gates [count t:sg13g2_slgcp_1]
set macros [count t:RM_IHPSG13_*]
set counts [open $out/counts.txt w]
puts $counts [format "%-14s %7d" cells $total]
puts $counts [format "%-14s %7d" logic_cells [expr {$total - $buffers - $ties}]]
puts $counts [format "%-14s %7d" buffers $buffers]
puts $counts [format "%-14s %7d" ties $ties]
puts $counts [format "%-14s %7d" flops $flops]
puts $counts [format "%-14s %7d" clock_gates $gates]
puts $counts [format "%-14s %7d" macros $macros]
close $counts

write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
