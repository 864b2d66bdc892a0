# mimo_det

mimo_det is the 2x2 MIMO sphere-decoding detector of a powerline modem, hardened as a clock-gated macro in IHP SG13G2 at 150 MHz. Firmware loads each tone group's channel estimate and noise covariance over AXI4-Lite, and a channel-preparation unit on the block turns them into whitening and rotation tables, held in six single-port SRAM macros. Each subcarrier is rotated with its table entry, searched by one of two K-best lanes (K = 4, up to 256-QAM a stream) and returned as up to 16 max-log LLRs of 6 bits, one subcarrier every four core cycles. The transmit sample bus passes through from west to east.

![Routed layout, flow run full-10](runs/full10_final.png)

## Status

Release 1.2 is signed off. The RTL and flow at the head are the release 1.3 candidate, which is not signed off yet (below). Flow run [full-10](runs/full-10.rst), one `make signoff SIGNOFF_ARGS=--record` from an empty `build/`, gave SIGNOFF PASS (29 checks) with every own check passing, and `signoff run signoff/mimo_det.toml --release` on the same build gave SIGNOFF PASS (30 checks). signoff/pending is empty for full-10. It now holds the slack row of the release 1.3 candidate full-14 (setup -0.004 ns at its sign-off at 9329661). full-10 is release 1.2, and the earlier releases and what changed between them are in [Releases](runs/releases.rst).

## Targets and results

Every figure below is full-10's. Its stages up to detailed routing were built at 0a008e9, and the ECO, the final stage, sign-off and the own checks ran at 500bc2b, whose RTL and flow inputs equal those of every later commit up to 3291883. The RTL checks ran in the same sign-off, and runs/signoff.csv holds the figures that its `--record` wrote.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, one 1,024-tone symbol | at most 4,096 cycles | 4,093 cycles | full-10 sign-off, bench |
| Latency, accept to LLR transfer | at most 36 cycles | 35 cycles | same |
| Bit-exact against the model | all runs | 15 of 15 items pass | same |
| Gate-level bench, routed netlist | all runs, random and all-ones starts | passes (22 of 22 items) | full-10 sign-off, gatesim |
| Coverage of lines and branches | 90% | 99.84% of lines, 99.31% of branches | full-10 sign-off, coverage |
| Mutants caught | 85% and 70% | 96.7% and 90.0% | full-10 sign-off, mutants |
| Core clock, slow corner with OCV | 6.667 ns | setup +0.036 ns (slow), +1.597 ns (typical), +2.181 ns (fast) | full-10 sign-off, slack |
| Hold | 0 ns | +0.051 ns at the fast corner in both modes | same |
| Port skew at port registers | 0.5 ns (0.6 ns in shift) from the mean | 0.307 ns (0.307 ns in shift), core clock, slow corner; the register clock within 0.171 ns | full-10 sign-off, clocks |
| Clock slew | 150 ps at the typical corner at register and macro clock pins | 110.1 ps | full-10 sign-off, clocks |
| Clock-network slew | 150 ps at every clock-network pin (own check) | none over, worst 134 ps | full-10, `make clock-report` |
| Offset between the two clock trees | reported; the crossings' slack decides | +0.441 ns slow, +0.131 ns fast, +0.231 ns typical | full-10, `make clock-report` |
| Electrical limits | none over | passes | full-10 sign-off, electrical |
| Outline | 3:2, long side west to east, at most 3.74 mm2 | 2,310.72 x 1,542.24 um core (ratio 1.498) in a 3.648 mm2 die | full-10 sign-off, goals |
| Utilization of the routed block | 54% (52 to 56% band) | 53.01% | full-10, `make utilization` |
| Flops behind clock gates | at least 90% | 99.42% | full-10, `make power-ratio` |
| Idle and half-load power | 15% and 55% of full load | 7.25% and 54.86% of 29.23 mW (detector, typical corner, extracted wires) | same |
| Power at full load, whole block | reported | 35.69 mW (typical corner, workload) | full-10 sign-off, power |
| Static IR drop | 2% per rail | 0.147% (1.76 mV) | full-10 sign-off, ir |
| DRC and LVS | clean | both pass | full-10 sign-off, drc and lvs |
| Scan chains | four, balanced | four, flushed without error | full-10, `make scan-shift` |
| Control outputs after reset | known | known | full-10, `make reset-xprop` |
| TopMetal2 | no shape | none | full-10, `make topmetal2` |
| Hand-off views | written and read back | all pass | full-10, `make views` |
| Size | about 32,000 cells planned | 59,358 logic cells | full-10 sign-off, size |

The size is nearly twice the plan because the kit has no full-adder cell and each lane keeps two children of every parent ready for its one-cycle merge. `LANES` is 2, the fewest that the throughput allows (specification, Size).

## Release 1.3, in preparation

The routed result depends on the machine, even at a fixed thread count. A rebuild of commit 3291883 on a second machine at the flow's 8 threads gave the same global route as full-10 (setup +0.022 ns, hold +0.075 ns, no overflow) but a different detailed route (setup -0.150 ns extracted against full-10's -0.121 ns), and after the ECO it read setup +0.058 ns against +0.036 ns, the worst clock-network pin 149 ps against 134 ps and half load 54.90% against 54.86%, with SIGNOFF PASS and every own check passing.

Release 1.3 gives these figures margins that hold on two routings of one commit. The sizing after the clock tree and at global routing now aims at +0.25 ns, the ECO surveys the clock network in every round and goes on below +0.055 ns, four control gates take 29 free-running flops off the always-on clock, and a clock gate whose enable comes from a port gets its delay ahead of its clock pin ([run record](runs/full-11.rst)). The candidate is flow run full-14 (commit 110741d up to detailed routing, 9329661 from the ECO on, sign-off included), routed on 8 threads from an empty `build/`, and full-14b, routed on 6 threads from a copy of full-14's stages up to global routing. On this machine the two detailed routes came out the same, byte for byte apart from the date, so only the rebuild on a second machine has shown a different routing so far.

| Figure | Target | full-14 (8 threads) | full-14b (6 threads) |
|---|---|---|---|
| Global route: setup, hold, overflow | aim +0.1 ns | +0.147 ns, +0.086 ns, none | the same stage (copied) |
| Detailed route: setup, hold (extracted) | near 0 before the ECO | -0.023 ns, -0.123 ns | -0.023 ns, -0.123 ns |
| Setup after the ECO | at least +0.05 ns within two rounds | rounds +0.008, +0.027, -0.004 ns: missed; sign-off SIGNOFF FAIL on slack alone (-0.004184 ns, 27 checks passed) | first round +0.008 ns, as full-14; stopped there |
| Worst clock-network pin | at most 140 ps | 117 ps (`make clock-report` on the final database) | not run yet |
| Half load | at most 54.0% of full load | 53.78% (`make power-ratio`, routed) | not run yet |
| Full load | at most 29.40 mW | 28.72 mW; idle 1.44 mW (5.01%), 99.72% of flops gated | not run yet |

## Open items

- **Margins.** Setup, the worst clock-network pin and half load sat close to their limits on release 1.2 and moved between routings. Release 1.3's two routings are not finished yet ([run record](runs/full-11.rst)).
- **Detailed placement** reaches +0.265 ns against its 0.3 ns aim on full-6, full-9 and full-10 ([specification](doc/spec.rst), Placement).
- **Mutants.** Mutant 25 is equivalent but shows as a survivor when the proof stops without a verdict ([specification](doc/spec.rst), Verification).
- **Lanes.** The testbench simulates `LANES` = 2 only ([specification](doc/spec.rst), Size).
- **Flow weaknesses** that are kept, such as an ECO third round that ends worse than the second, are listed in the [design review](doc/design_review.rst) (DR-26, DR-30, DR-31, DR-34, DR-36, DR-37).

## Building and testing

The test command is `bash .ci/run`. It runs the model's self-check and the vector comparison (`make vectors-check`), `signoff run signoff/mimo_det.toml --only lock,design,bench,coverage,mutants` (`make ci-function`), the flow through global placement (`make global_place`), `signoff run --early` on the placed database (`make ci-early`) and the floorplan and scan check (`make ci-floorplan`). `make flow` runs the flow through detailed placement and `make final` through fill and the GDS. A stage reruns when the content of its inputs changes, so `build/` may be a link to a cache folder. Detailed routing and the ECO run on `THREADS` threads (default 8), which their stamps include, so a changed count routes again. The stages up to global routing always run on 8 and repeat exactly, while the detailed route differs with the count and with the machine.

`make signoff` builds the block from a clean checkout to the GDS, the timing ECO included (`ECO=0` leaves it out), and runs `signoff run signoff/mimo_det.toml` with the project's own checks beside it. It takes hours, so it runs outside CI. The verdicts go to `build/signoff_results/summary.txt`. The own checks are `make utilization` (52 to 56%), `make clock-report` (insertion, skew and slew of both clocks at every corner and mode), `make scan-shift` (every chain of the routed netlist), `make reset-xprop` (no handshake output unknown after reset, in Icarus), `make power-ratio` (the three power targets on the routed netlist), `make views` and `make topmetal2`. `make own-check-faults` shows the netlist simulations, the TopMetal2 check and the views' read-back failing on broken copies. `make power-cts` gives the power ratios on the clock stage's netlist, before routing.

## Hand-off views

`make views` writes the GDS, the abstract LEF, Liberty models and SPEF at the slow, typical and fast corners, the routed netlist with and without fill and the SDC of both modes into `build/mimo_det/views/`. Each is read back once (KLayout, OpenROAD or OpenSTA), and one that fails to write or read back fails the target. The integration notes describe them.

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow scripts' IHP SG13G2 platform in `$FLOW_HOME`. The flow reads that platform's standard-cell Liberty because sign-off reads it.
