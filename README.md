# mimo_det

mimo_det is the 2x2 MIMO sphere-decoding detector of a powerline modem, hardened as a clock-gated macro in IHP SG13G2 at 150 MHz. Firmware loads each tone group's channel estimate and noise covariance over AXI4-Lite, and a channel-preparation unit on the block turns them into whitening and rotation tables, held in six single-port SRAM macros. Each subcarrier is rotated with its table entry, searched by one of two K-best lanes (K = 4, up to 256-QAM a stream) and returned as up to 16 max-log LLRs of 6 bits, one subcarrier every four core cycles. The transmit sample bus passes through from west to east.

![Routed layout, flow run full-17](runs/full17_final.png)

## Status

Release 1.4 is signed off. It is flow run [full-17](runs/full-17.rst): its stages up to the clock tree were built at ac82e80 and the later ones at 2e47974, and `make signoff SIGNOFF_ARGS=--record` ran on that build at 655fd19, whose flow inputs are the same. It gave SIGNOFF PASS (28 checks) with every own check passing, the strict antenna check among them, and `signoff run signoff/mimo_det.toml --release` on the same build gave SIGNOFF PASS (29 checks). signoff/pending is empty. Release 1.4 has release 1.3's RTL. Its flow puts an antenna diode of its own beside every SRAM macro input and every gate that a macro output drives, because release 1.3's GDS broke the antenna rule on two nets at the SRAM macros when read with the kit's antenna deck made strict (design review DR-53): 253 on Metal4 into `A_BIST_ADDR[7]` of table A's R macro and 229 on Metal3 into `A_ADDR[6]` of table B's, against 200, measured on the GDS of a clean checkout of adb10c8 (not repeated here, since that GDS was not kept). Sign-off passed its own antenna check on that GDS (full-16). On full-17's GDS the strict check (`make antenna-strict`) flags one gate pair at 202.4, which stands below 220, and nothing over. The earlier releases and what changed between them are in [Releases](runs/releases.rst).

## Targets and results

Every figure below is full-17's, from the sign-off at 655fd19 of stages built at ac82e80 (up to the clock tree) and 2e47974 (from global routing), whose flow inputs equal 655fd19's. runs/signoff.csv holds the figures that its `--record` wrote.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, one 1,024-tone symbol | at most 4,096 cycles | 4,093 cycles | full-17 sign-off, bench |
| Latency, accept to LLR transfer | at most 36 cycles | 35 cycles | full-17 sign-off, bench |
| Bit-exact against the model | all runs | 16 of 16 items pass | full-17 sign-off, bench |
| Gate-level bench, routed netlist | all runs, random and all-ones starts | passes (24 of 24 items) | full-17 sign-off, gatesim |
| Coverage of lines and branches | 90% | 99.84% of lines, 99.32% of branches | full-17 sign-off, coverage |
| Mutants caught | 85% and 70% | 96.7% and 90.0% | full-17 sign-off, mutants |
| Core clock, slow corner with OCV | 6.667 ns | setup +0.066 ns (slow), +1.584 ns (typical), +2.197 ns (fast) | full-17 sign-off, slack |
| Hold | 0 ns | +0.039 ns at the fast corner in both modes, on a scan-data input of `u_table_ctrl.read_q`; +0.158 ns at the slow corner | same |
| Port skew at port registers | 0.5 ns (0.6 ns in shift) from the mean | 0.313 ns (the same in shift), core clock, slow corner; the register clock within 0.170 ns | full-17 sign-off, clocks |
| Clock slew | 150 ps at the typical corner at register and macro clock pins | 91 ps | full-17 sign-off, clocks |
| Clock-network slew | 150 ps at every clock-network pin (own check) | none over, worst 130 ps | full-17, `make clock-report` |
| Offset between the two clock trees | reported; the crossings' slack decides | +0.396 ns slow, +0.113 ns fast, +0.204 ns typical | full-17, `make clock-report` |
| Electrical limits | none over | passes | full-17 sign-off, electrical |
| Outline | 3:2, long side west to east, at most 3.74 mm2 | 2,310.72 x 1,542.24 um core (ratio 1.498) in a 3.648 mm2 die | full-17 sign-off, goals |
| Utilization of the routed block | 54% (52 to 56% band) | 53.42% | full-17, `make utilization` |
| Flops behind clock gates | at least 90% | 99.73% | full-17, `make power-ratio` |
| Idle and half-load power | 15% and 55% of full load | 4.84% and 53.70% of 28.92 mW (detector, typical corner, extracted wires) | same |
| Power at full load, whole block | reported | 35.35 mW (typical corner, workload) | full-17 sign-off, power |
| Static IR drop | 2% per rail | 0.087% (1.05 mV) | full-17 sign-off, ir |
| DRC and LVS | clean | both pass | full-17 sign-off, drc and lvs |
| Scan chains | four, balanced | four, flushed without error | full-17, `make scan-shift` |
| Control outputs after reset | known | known | full-17, `make reset-xprop` |
| TopMetal2 | no shape | none | full-17, `make topmetal2` |
| Antennas, strict reading of the kit's deck (own check) | 200 (up to 220 may stand) | one gate pair at 202.4, none over 220 | full-17, `make antenna-strict` |
| Hand-off views | written and read back | all pass | full-17, `make views` |
| Size | about 32,000 cells planned | 59,708 logic cells | full-17 sign-off, size |

The size is nearly twice the plan because the kit has no full-adder cell and each lane keeps two children of every parent ready for its one-cycle merge. `LANES` is 2, the fewest that the throughput allows (specification, Size).

## Open items

- **Antennas.** Release 1.3's GDS (full-16) has the two antenna faults above, which release 1.4 (full-17) no longer has. The block's own input ports get no diodes; that was not looked into.
- **Margins.** On full-17 (2e47974, sign-off at 655fd19) setup ended at +0.066 ns at sign-off after one ECO round and hold at +0.039 ns. Release 1.2's routings moved setup by about 0.03 ns and the worst clock-network pin by 15 ps between machines, and release 1.4 was routed once, on 14 threads ([run record](runs/full-17.rst)).
- **Detailed placement** ends at -0.098 ns against its 0.3 ns aim on full-17 (ac82e80), on a chain of 33 rebuffer cells that the clock stage removes; the clock stage ends at +0.151 ns ([run record](runs/full-17.rst)).
- **Mutants.** Two control mutants survive: `regs_reset_q` held at 0 in the acknowledge clear of `u_table_ctrl.cmd_ack` (rtl/table_ctrl.sv, line 96), a term found redundant, and `u_chan_prep.u_setup_gate`'s enable held at 1. Mutant 25 is equivalent but shows as a survivor when the proof stops without a verdict ([specification](doc/spec.rst), Verification).
- **Lanes.** The testbench simulates `LANES` = 2 only ([specification](doc/spec.rst), Size).
- **Flow weaknesses** that are kept are listed in the [design review](doc/design_review.rst) (DR-26, DR-30, DR-31, DR-34, DR-36).

## Building and testing

The test command is `bash .ci/run`. It runs the model's self-check and the vector comparison (`make vectors-check`), `signoff run signoff/mimo_det.toml --only lock,design,bench,coverage,mutants` (`make ci-function`), the flow through global placement (`make global_place`), `signoff run --early` on the placed database (`make ci-early`) the floorplan and scan check (`make ci-floorplan`) and the strict antenna check on its three test layouts (`make antenna-strict-bad`). `make flow` runs the flow through detailed placement and `make final` through fill and the GDS. A stage reruns when the content of its inputs changes, so `build/` may be a link to a cache folder. Detailed routing and the ECO run on `THREADS` threads (default 8), which their stamps include, so a changed count routes again. The stages up to global routing always run on 8 and repeat exactly, while the detailed route differs with the count and with the machine.

`make signoff` builds the block from a clean checkout to the GDS, the timing ECO included (`ECO=0` leaves it out), and runs `signoff run signoff/mimo_det.toml` with the project's own checks beside it. It takes hours, so it runs outside CI. The verdicts go to `build/signoff_results/summary.txt`. The own checks are `make utilization` (52 to 56%), `make clock-report` (insertion, skew and slew of both clocks at every corner and mode), `make scan-shift` (every chain of the routed netlist), `make reset-xprop` (no handshake output unknown after reset, in Icarus), `make power-ratio` (the three power targets on the routed netlist), `make views`, `make topmetal2` and `make antenna-strict` (the kit's antenna deck on the GDS, made strict so that a driver or diode counts only from the metal that joins it; a ratio up to 220 against the limit of 200 may stand). `make own-check-faults` shows the netlist simulations, the TopMetal2 check, the views' read-back and the strict antenna check failing on broken copies or test layouts. `make power-cts` gives the power ratios on the clock stage's netlist, before routing.

## Hand-off views

`make views` writes the GDS, the abstract LEF, Liberty models and SPEF at the slow, typical and fast corners, the routed netlist with and without fill and the SDC of both modes into `build/mimo_det/views/`. Each is read back once (KLayout, OpenROAD or OpenSTA), and one that fails to write or read back fails the target. The integration notes describe them.

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow scripts' IHP SG13G2 platform in `$FLOW_HOME`. The flow reads that platform's standard-cell Liberty because sign-off reads it.
