# mimo_det scan shift mode

# Clocks
create_clock -name core_clk -period 20.0 [get_ports clk]
create_clock -name axi_clk -period 20.0 [get_ports axi_aclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester drives both clock ports from one source, and the chip may still
# deliver them up to 100 ps apart. Chains cross between the domains through
# lockup latches, so those paths carry the skew on top of the usual margin.
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -setup 0.3 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 0.15 -from [get_clocks $from] -to [get_clocks $to]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Shift holds scan_en high and scan_mode high, so every flop takes its scan
# input, every clock gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set axi_ref [at_mean_arrival axi_clk]

# Ports on the core clock
# With the synchronizers bypassed the tester drives the reset pins like any
# other input, so they are timed as synchronous inputs here.
set core_inputs [get_ports {sc_valid sc_sample[*] sc_tone[*] sc_qam[*] mac_slot[*] llr_ready tx_in[*] bist_en bist_addr[*] bist_wdata[*] bist_wmask[*] bist_men[*] bist_wen[*] bist_ren[*] scan_in[*] rst_n}]
set core_outputs [get_ports {sc_ready llr_valid llr_data[*] llr_count[*] llr_tone[*] tx_out[*] bist_rdata[*] scan_out[*]}]
set_input_delay {*}$core_ref -max 10.0 $core_inputs
set_input_delay {*}$core_ref -min 0.0 $core_inputs
set_output_delay {*}$core_ref -max 10.0 $core_outputs
set_output_delay {*}$core_ref -min 0.0 $core_outputs

# Ports on the register clock
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready axi_aresetn}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_ref -max 10.0 $axi_inputs
set_input_delay {*}$axi_ref -min 0.0 $axi_inputs
set_output_delay {*}$axi_ref -max 10.0 $axi_outputs
set_output_delay {*}$axi_ref -min 0.0 $axi_outputs
