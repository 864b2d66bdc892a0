# mimo_det

mimo_det is the 2x2 MIMO sphere-decoding detector of a powerline modem, hardened as a clock-gated macro in IHP SG13G2 at 150 MHz. Firmware loads each tone group's channel estimate and noise covariance over AXI4-Lite, and a channel-preparation unit on the block turns them into whitening and rotation tables, held in six single-port SRAM macros. Each subcarrier is rotated with its table entry, searched by one of two K-best lanes (K = 4, up to 256-QAM a stream) and returned as up to 16 max-log LLRs of 6 bits, one subcarrier every four core cycles. The transmit sample bus passes through from west to east.

![Routed layout, flow run full-16](runs/full16_final.png)

## Status

Release 1.3 is signed off. It is flow run [full-16](runs/full-15.rst): one `make signoff SIGNOFF_ARGS=--record` on a build that held only the stages up to detailed placement, which flow run full-15 had built from an empty `build/` with the same inputs. It gave SIGNOFF PASS (28 checks) with every own check passing, and `signoff run signoff/mimo_det.toml --release` on the same build gave SIGNOFF PASS (29 checks). signoff/pending is empty. Release 1.3 carries two RTL repairs over release 1.2: a PREP or SWAP access that a core reset cuts now answers SLVERR (design review DR-5), and the first rotated sample has 14 bits, so noise-free 256-QAM through strongly coupled channels is detected correctly over the range of H that the [specification](doc/spec.rst) states under Number formats (DR-50). The earlier releases and what changed between them are in [Releases](runs/releases.rst).

Release 1.3's GDS breaks the antenna rule on two nets at the SRAM macros when read with the kit's antenna deck made strict (design review DR-53): 253 on Metal4 into `A_BIST_ADDR[7]` of table A's R macro and 229 on Metal3 into `A_ADDR[6]` of table B's, against 200, measured on the GDS of a clean checkout of adb10c8 (not repeated here, since that GDS was not kept). Sign-off passed its own antenna check on that GDS (full-16). The flow now puts a diode of its own beside every SRAM macro input and every gate that a macro output drives, and `make antenna-strict` runs the strict deck on the GDS. Flow run [full-17](runs/full-17.rst) lays the block out with that flow. It routed with 0 violations and 1,869 diodes, and its first ECO round met every target (setup +0.066 ns, hold +0.039 ns on its extraction, 2e47974). The strict antenna check passed on its final GDS (full-17 at 2e47974, `scripts/antenna_strict.sh`: one gate pair at 202.4, below 220, nothing over). Its sign-off had no verdict when this was written, so release 1.3 stays the signed-off release.

## Targets and results

Every figure below is full-16's. Its stages from the clock tree on were built at 47c9ebe, whose RTL and flow inputs equal those of the release commit, and its sign-off ran at 0b04de4, with the same inputs and the testbench of the release. runs/signoff.csv holds the figures that its `--record` wrote.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, one 1,024-tone symbol | at most 4,096 cycles | 4,093 cycles | full-16 sign-off, bench |
| Latency, accept to LLR transfer | at most 36 cycles | 35 cycles | same |
| Bit-exact against the model | all runs | 16 of 16 items pass | same |
| Gate-level bench, routed netlist | all runs, random and all-ones starts | passes (24 of 24 items) | full-16 sign-off, gatesim |
| Coverage of lines and branches | 90% | 99.84% of lines, 99.32% of branches | full-16 sign-off, coverage |
| Mutants caught | 85% and 70% | 96.7% and 90.0% | full-16 sign-off, mutants |
| Core clock, slow corner with OCV | 6.667 ns | setup +0.068 ns (slow), +1.619 ns (typical), +2.233 ns (fast) | full-16 sign-off, slack |
| Hold | 0 ns | +0.010 ns at the fast corner in both modes, on a scan-data input of the read-back register; +0.037 ns at the slow corner | same |
| Port skew at port registers | 0.5 ns (0.6 ns in shift) from the mean | 0.340 ns (0.407 ns in shift), core clock, slow corner; the register clock within 0.186 ns | full-16 sign-off, clocks |
| Clock slew | 150 ps at the typical corner at register and macro clock pins | 88 ps | full-16, `make clock-report` |
| Clock-network slew | 150 ps at every clock-network pin (own check) | none over, worst 135 ps | full-16, `make clock-report` |
| Offset between the two clock trees | reported; the crossings' slack decides | +0.429 ns slow, +0.136 ns fast, +0.232 ns typical | full-16, `make clock-report` |
| Electrical limits | none over | passes | full-16 sign-off, electrical |
| Outline | 3:2, long side west to east, at most 3.74 mm2 | 2,310.72 x 1,542.24 um core (ratio 1.498) in a 3.648 mm2 die | full-16 sign-off, goals |
| Utilization of the routed block | 54% (52 to 56% band) | 53.11% | full-16, `make utilization` |
| Flops behind clock gates | at least 90% | 99.73% | full-16, `make power-ratio` |
| Idle and half-load power | 15% and 55% of full load | 4.85% and 53.71% of 28.71 mW (detector, typical corner, extracted wires) | same |
| Power at full load, whole block | reported | 35.20 mW (typical corner, workload) | full-16 sign-off, power |
| Static IR drop | 2% per rail | 0.087% (1.04 mV) | full-16 sign-off, ir |
| DRC and LVS | clean | both pass | full-16 sign-off, drc and lvs |
| Scan chains | four, balanced | four, flushed without error | full-16, `make scan-shift` |
| Control outputs after reset | known | known | full-16, `make reset-xprop` |
| TopMetal2 | no shape | none | full-16, `make topmetal2` |
| Hand-off views | written and read back | all pass | full-16, `make views` |
| Size | about 32,000 cells planned | 59,708 logic cells | full-16 sign-off, size |

The size is nearly twice the plan because the kit has no full-adder cell and each lane keeps two children of every parent ready for its one-cycle merge. `LANES` is 2, the fewest that the throughput allows (specification, Size).

## Open items

- **Antennas.** Release 1.3 has the two antenna faults above, and no signed-off layout of the flow with the macro diodes exists yet. full-17's GDS (2e47974) passes the strict check, but its sign-off (at 655fd19, same flow inputs) had not ended.
- **Margins.** On full-16 (47c9ebe, sign-off at 0b04de4) setup ended at +0.068 ns at sign-off after one ECO round and hold at +0.010 ns. Release 1.2's routings moved setup by about 0.03 ns and the worst clock-network pin by 15 ps between machines, and release 1.3 was routed once ([run record](runs/full-15.rst)).
- **Detailed placement** reaches +0.290 ns against its 0.3 ns aim on full-15 (57b8f59), whose stage full-16 reuses ([specification](doc/spec.rst), Placement).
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
