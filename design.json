{
  "top": "mimo_det",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/tx_pipe.sv",
    "rtl/axil_regs.sv",
    "rtl/table_ctrl.sv",
    "rtl/ingress.sv",
    "rtl/coef_store.sv",
    "rtl/rotate.sv",
    "rtl/kbest_square.sv",
    "rtl/kbest_multiples.sv",
    "rtl/kbest_children.sv",
    "rtl/kbest_insert.sv",
    "rtl/kbest_cancel.sv",
    "rtl/kbest_level_two.sv",
    "rtl/kbest_lane.sv",
    "rtl/llr_unit.sv",
    "rtl/egress.sv",
    "rtl/chan_prep_narrow.sv",
    "rtl/chan_prep_mac.sv",
    "rtl/rsqrt_seed.sv",
    "rtl/chan_prep.sv",
    "rtl/mimo_det.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.667, "target_ns": 6.667},
    {"port": "axi_aclk", "period_ns": 13.333, "target_ns": 13.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mimo_det_tb",
    "files": ["tb/mimo_det_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=idle",
      "+test=vectors",
      "+test=backpressure +seed=1",
      "+test=swap +seed=2",
      "+test=registers +seed=3",
      "+test=memory",
      "+test=core_reset +seed=4",
      "+test=resets +seed=5",
      "+test=table_rules +seed=6",
      "+test=boundary_cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/detect.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/mimo_det_func.sdc", "constraints/mimo_det_shift.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
