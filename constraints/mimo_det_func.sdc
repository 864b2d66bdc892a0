# mimo_det functional mode

# Clocks
# The register clock is exactly two core periods. The core period is written
# 0.5 ps short of 6.667 ns, because with 2 x 6.667 = 13.334 ns the timer finds
# no common period and times crossings between unrelated edges.
create_clock -name core_clk -period 6.6665 [get_ports clk]
create_clock -name axi_clk -period 13.333 [get_ports axi_aclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Both clocks come from one source with aligned rising edges, so paths between
# them are timed as synchronous. The chip may deliver the two clock ports up to
# 100 ps apart, and that skew is added to the margin of every such path.
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -setup 0.3 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 0.15 -from [get_clocks $from] -to [get_clocks $to]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan is off in functional use. Both pins are held low by the chip, which
# closes the scan muxes, the clock gates' test enables and the reset bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set axi_ref [at_mean_arrival axi_clk]

# Subcarrier input and slot index
set sc_inputs [get_ports {sc_valid sc_sample[*] sc_tone[*] sc_qam[*] mac_slot[*]}]
set_input_delay {*}$core_ref -max 2.7 $sc_inputs
set_input_delay {*}$core_ref -min 0.0 $sc_inputs
set_output_delay {*}$core_ref -max 2.7 [get_ports sc_ready]
set_output_delay {*}$core_ref -min 0.0 [get_ports sc_ready]

# LLR output
set llr_outputs [get_ports {llr_valid llr_data[*] llr_count[*] llr_tone[*]}]
set_input_delay {*}$core_ref -max 2.7 [get_ports llr_ready]
set_input_delay {*}$core_ref -min 0.0 [get_ports llr_ready]
set_output_delay {*}$core_ref -max 2.7 $llr_outputs
set_output_delay {*}$core_ref -min 0.0 $llr_outputs

# Pass-through
set_input_delay {*}$core_ref -max 3.6 [get_ports {tx_in[*]}]
set_input_delay {*}$core_ref -min 0.0 [get_ports {tx_in[*]}]
set_output_delay {*}$core_ref -max 3.6 [get_ports {tx_out[*]}]
set_output_delay {*}$core_ref -min 0.0 [get_ports {tx_out[*]}]

# Memory test
set bist_inputs [get_ports {bist_en bist_addr[*] bist_wdata[*] bist_wmask[*] bist_men[*] bist_wen[*] bist_ren[*]}]
set_input_delay {*}$core_ref -max 2.7 $bist_inputs
set_input_delay {*}$core_ref -min 0.0 $bist_inputs
set_output_delay {*}$core_ref -max 2.7 [get_ports {bist_rdata[*]}]
set_output_delay {*}$core_ref -min 0.0 [get_ports {bist_rdata[*]}]

# Scan chains
set_input_delay {*}$core_ref -max 2.7 [get_ports {scan_in[*]}]
set_input_delay {*}$core_ref -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_ref -max 2.7 [get_ports {scan_out[*]}]
set_output_delay {*}$core_ref -min 0.0 [get_ports {scan_out[*]}]

# Register port
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_ref -max 6.7 $axi_inputs
set_input_delay {*}$axi_ref -min 0.0 $axi_inputs
set_output_delay {*}$axi_ref -max 6.7 $axi_outputs
set_output_delay {*}$axi_ref -min 0.0 $axi_outputs

# Resets
# Both reset pins are asynchronous at the pin and only reach the first stage
# of their synchronizer. A bound of one core period keeps the assertion path
# short, and hold is not checked because no edge of either clock launches it.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
