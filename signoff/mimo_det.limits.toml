# mimo_det: targets of the specification
kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells planned; twice that as the ceiling
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.667

# clocks: functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.2]

# clocks: scan shift at 50 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# port budgets: functional mode, tighter entries first
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 20

# port budgets: scan shift, half the 20 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput: cycles for one 1,024-tone symbol at the input
[[goal]]
figure = "bench_symbol_cycles"
max = 4096

# latency: accepted subcarrier to its LLRs, no back-pressure
[[goal]]
figure = "bench_latency_cycles"
max = 36

# outline: 3:2 rectangle sized for 54% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 3740000
