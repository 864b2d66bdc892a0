# mimo_det block settings shared by the stages

set design mimo_det
set root [file normalize [file join [file dirname [info script]] ..]]
set build [file join $root build $design]
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]

# Views
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set w_macro RM_IHPSG13_1P_256x48_c2_bm_bist
set r_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lefs [list $kit/sg13g2_sram/lef/$w_macro.lef $kit/sg13g2_sram/lef/$r_macro.lef]
# The cells' Liberty is the OpenROAD flow platform's, which sign-off reads.
# The PDK's own later revision timed flow run full-3's worst path 0.19 ns
# slower and its worst hold 0.05 ns tighter than sign-off did.
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_libs [dict create \
  slow [list $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit/sg13g2_sram/lib/${w_macro}_slow_1p08V_125C.lib \
             $kit/sg13g2_sram/lib/${r_macro}_slow_1p08V_125C.lib] \
  fast [list $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $kit/sg13g2_sram/lib/${w_macro}_fast_1p32V_m55C.lib \
             $kit/sg13g2_sram/lib/${r_macro}_fast_1p32V_m55C.lib]]
set func_sdc $root/constraints/mimo_det_func.sdc

# Physical targets
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set macro_halo 10.0

# Scan
set scan_chains 4
set lockup_latch sg13g2_dllrq_1

# Runs repeat exactly only with a fixed thread count. Detailed routing and
# the ECO take theirs from make (THREADS), which stamps it.
set threads 8
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
if {![string is integer -strict $route_threads] || $route_threads < 1} {
  error "ROUTE_THREADS '$route_threads' is not a thread count"
}

# Clock gates come only from the RTL, and latches only from scan stitching
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
