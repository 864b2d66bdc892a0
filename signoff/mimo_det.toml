# mimo_det: sign-off configuration of the implementation
include = "signoff/mimo_det.limits.toml"
design = "design.json"

# Both clocks come from one source with aligned rising edges
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/mimo_det/synth/mimo_det.v"
odb = "build/mimo_det/final/mimo_det.odb"
gds = "build/mimo_det/final/mimo_det.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mimo_det_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mimo_det_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are inserted after synthesis and stitched in placement order"

# Lockup latch and unused register bits
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latch where scan chain 0 passes from the register domain to the core domain"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[12]", "s_axi_rdata[13]", "s_axi_rdata[15]", "s_axi_rdata[28]", "s_axi_rdata[29]"]
reason = "no register has a field in these bits, and reserved bits read 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the registers are 32-bit and word-aligned, so the two low address bits are not decoded, and no writable field lies in data bits 15:12 or 31:28"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "each reset pin is asynchronous and feeds only the synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers so that scan test drives the resets from the pins"

# Activity of one full symbol period, core edges 16384 to 23358 of the workload run
[power]
workload = "test=workload"
from_ns = 109225.5
to_ns = 155727.8
