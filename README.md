# mimo_det

mimo_det is the 2x2 MIMO sphere-decoding detector of a powerline modem, built as a clock-gated hard macro in IHP SG13G2 at 150 MHz. It takes one received subcarrier every four cycles, whitens and rotates it with a per-group table prepared on the block, runs a K-best search (K = 4) over the four real levels in two lanes, and returns up to 16 max-log LLRs of 6 bits. The channel tables sit in six single-port SRAM macros, written by the block's own channel-preparation unit from estimates that firmware loads over AXI4-Lite.

![Routed layout, flow run full-10](runs/full10_final.png)

Flow run full-10 (runs/full-10.rst), one `make signoff SIGNOFF_ARGS=--record` in a clone with an empty `build/`, gave **SIGNOFF PASS** (29 checks passed, none pending) with every own check passing, and `signoff run signoff/mimo_det.toml --release` on the same build gave **SIGNOFF PASS** (30 checks passed). Its stages up to detailed routing were built at 0a008e9 and the ECO, the final stage and sign-off at 500bc2b, whose flow inputs equal those of every later commit up to the head. signoff/pending is empty. Release 1.2 is full-10 (see below).

Release 1.1 was flow run full-9 (runs/full-9.rst), which met sign-off but failed the own clock report on 5 clock-network pins over 150 ps at the typical corner. Release 1.0 was flow run full-6 (runs/full-6.rst), built from commit 2254156, which failed sign-off on the core clock's port skew (0.524 ns at the slow corner against 0.5 ns, 0.630 ns in shift against 0.6 ns).

## Targets and results

Figures marked full-10 come from its `make signoff SIGNOFF_ARGS=--record` (sign-off at 500bc2b, runs/signoff.csv) and the own checks that ran inside it. The RTL checks ran in the same sign-off on the present RTL.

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

The size is nearly twice the plan because the kit has no full-adder cell and each lane keeps two children of every parent ready for its one-cycle merge. Two lanes is the fewest that the throughput allows, so `LANES` is 2. The specification's Size section has the breakdown.

## Release 1.2

Release 1.2 is flow run full-10 (runs/full-10.rst): one `make signoff SIGNOFF_ARGS=--record` in a clone with an empty `build/`, whose stages were built at 0a008e9 up to detailed routing and at 500bc2b from the ECO on, followed on the same build by `signoff run signoff/mimo_det.toml --release`. Both gave SIGNOFF PASS (29 and 30 checks), and every own check passed. The flow inputs of 500bc2b equal those of this release's commit, which adds only documents; the views are those that `make views` built from full-10's final database inside its `make signoff`, and the integration notes give full-10's figures.

Since release 1.1 (full-9):

- The ECO's first round lists, in a session at the typical corner on the routed wires, each clock net whose pins other than register and macro clock pins read over 135 ps, and gives it sg13g2_buf_16 or a second sg13g2_buf_16 halfway to its far loads. This took the clock-network pins over 150 ps at the typical corner from 5 to none, at 0.014 mW more on the always-on tree.
- A round of the ECO that ends within 10 ps of setup goes on to the next, up to the third. With the edits above the second round read +0.0001 ns at sign-off, and the third took setup to +0.036 ns.

## Release 1.1

Release 1.1 is flow run full-9 (runs/full-9.rst): one `make signoff SIGNOFF_ARGS=--record` in a clone with an empty `build/`, whose stages were built at 8e8d766 up to detailed routing and at 3e3d870 from the ECO on, followed on the same build by `signoff run signoff/mimo_det.toml --release`. Both gave SIGNOFF PASS (29 and 30 checks). The flow inputs of 3e3d870 equal those of this release's commit, which adds only documents; the views are those that `make views` built from full-9's final database inside its `make signoff`, and the integration notes give full-9's figures. The project's own clock report missed on 5 clock-network pins, so `make signoff` as a whole failed on that own check; release 1.2 closes it.

Since release 1.0 (full-6):

- The port registers are trimmed on routed parasitics, in the global route and in the ECO, which took the port skew from 0.524 ns (0.630 ns in shift) to 0.328 ns (0.356 ns) at sign-off.
- The clock stage cuts long clock nets, feeds the macro taps through repeaters, sizes clock buffers by their estimated slew and gives late port registers of both modes subtrees of their own (full-7), which took the clock-network pins over 150 ps at the typical corner from 35 to 5.
- The routing gate judges overflow on the router's final report after layer assignment.
- The ECO runs in up to three rounds on its own extraction, and gives clock loads far from their buffer a buffer halfway.

## Release 1.0

Release 1.0 is built from commit 2254156, whose flow inputs equal those of full-6's stages (the commits after it up to 64068d7 change documents only; the clock stage changed after that, in full-7's commits), with the views that `make views` built from full-6's final database. It is released from the best routed database although the block is not signed off, with the two misses above. `signoff run signoff/mimo_det.toml --release` on the same build gave SIGNOFF FAIL: 29 checks passed, the run record among them, and clocks failed on the port skew, which the release bars do not allow to stay open (runs/full-6.rst).

Since full-3 (`make signoff ECO=0` at 9c38169, SIGNOFF OPEN with setup -1.259 ns):

- Table control refuses a PREP start while a swap is pending, every swap waits for channel preparation, and a memory test sets `CORE_WAS_RESET` (review cases DR-12 to DR-14).
- Channel preparation, the lanes and the LLR units were pipelined for timing (latency 33 to 35 cycles), and `bist_rdata` leaves a register (read latency 3).
- The clock trees are built by script: short always-on trunks to unit gates, subtrees below the gates, balancing below them, no clock net across table B's W row except through an opening, and port registers moved towards the mean arrival. Idle power fell from 16.50% to 6.82% of full load.
- The outline was sized again for 54% from full-5's trial (core 2,310.72 x 1,542.24 um).
- Global routing times on merged parasitics (global routes for nets of 20 fF and more, placement estimates below), ends with a last repair, and detailed routing starts only from a global route within 50 ps of setup, without overflow and with hold met. The ECO aims its setup repair 0.1 ns above 0.
- The power-ratio check reports the pass-through and the macros apart from the detector.

## Open items

- **Port skew (sign-off, clocks): met on full-8b.** The clock stage places the port registers on placement estimates, which on this block miss the read-back subtree of `u_coef_store` by 0.3 to 0.4 ns against routed wires (its gate sits at the W channel's mouth and its registers along the north edge, and the clock wires go round table A's W macro). full-6 missed at sign-off with 0.524 ns (0.630 ns in shift), and three attempts in the clock stage and the ECO did not close it (runs/full-6.rst, runs/full-7.rst). The port registers are now trimmed on routed parasitics, in the global route and again in the ECO on the extracted wires, by swapping the delay cells above the worst one (flow/clock_trim.tcl). full-8's sign-off read 0.333 ns in the functional mode and 0.454 ns in shift at the slow corner, full-8b's 0.328 ns and 0.356 ns, and full-10's 0.307 ns in both modes, every other corner lower.
- **Clock-network slew (own check): met on full-10.** `make clock-report` judges every pin of the clock network at the typical corner, which is stricter than sign-off's register and macro clock pins. full-6 had 35 pins over 150 ps and full-8b and full-9 had 5: a delay cell and `u_coef_store`'s unit gate at the far end of `core_clk_tap_5`'s net, a sg13g2_buf_8 driving 0.231 pF (166 ps), and two chan_prep output gates 835 and 876 um from their group net's sg13g2_buf_16 (156 ps). The ECO's first round now lists such nets at the typical corner on the routed wires (over 135 ps) and gives them sg13g2_buf_16 or a buffer halfway to their far loads; on full-10 no pin is over and the worst reads 134 ps (`u_coef_store.read_back_clk`'s net, under the ECO's 135 ps bound). A net driven by a clock gate or a delay cell would be reported and left by that step; none was over. Only `core_clk_tap_5` of the three nets changed is always on, and idle rose from 7.20% to 7.25% of full load, half load from 54.84% to 54.86% against 55% (runs/full-10.rst).
- **Routing gate.** Detailed routing starts only from a global route with setup within -0.05 ns, no overflow, hold met in both modes and no slew, capacitance or fanout violation (flow/route_gate.tcl). Overflow is the total of the router's final congestion report after layer assignment: on full-7b's global route the router's congestion report file listed two edges of its two-dimensional grid one track over, which a complete route of the same database read as no overflow on any layer (runs/full-8.rst). full-8's global route met the gate at 7f0e875 (setup +0.022 ns, hold +0.075 ns, no overflow). Setup then read -0.121 ns once routed and extracted, which the ECO's three rounds took to +0.096 ns.
- **ECO rounds.** The ECO's setup repair times the nets that it changes on placement estimates until they are routed, and on full-8 its first round ended at +0.101 ns in its session and -0.106 ns extracted, on two lane-1 endpoints behind sg13g2_a221oi_1 gates. Up to three rounds now run, each on the last one's extraction; full-8b needed all three (-0.107, -0.032, +0.096 ns). A round that ends within 10 ps of setup goes on too: on full-10 the second round ended at 0.000 ns extracted (+0.0001 ns at sign-off on full-9c), and the third at +0.036 ns. A fourth would not run, so a run whose third round still misses ends with the miss, and a third round that ends worse than the second is kept all the same.
- **Detailed placement aim.** The +0.3 ns aim at detailed placement is missed by 35 ps on full-6 (+0.265 ns on the smaller outline; +0.292 ns on the outline of full-5), and full-9 and full-10, whose placement stages equal full-6's, read the same +0.265 ns.
- **Flow and sign-off timing** agree within 5 ps on full-3's final database (run flow-io, commit 791ae6a) since the flow reads the flow platform's standard-cell Liberty, as sign-off does, and scales each corner's capacitance as sign-off's extraction does (runs/flow-io.rst). On full-6 the ECO read +0.010 ns and sign-off +0.0098 ns.
- **Clock report.** The offset between the two trees' mean arrivals is reported, not judged, because every crossing is timed with both trees' real arrivals and the chip's 100 ps port skew in its uncertainty, so the crossings' slack decides.
- **RTL freeze** was declared at commit 92ffad3, and flow run full-3 was built from it. Each RTL change since has its reason in a full-3 report or a review case:

  | Change | Reason |
  |---|---|
  | A PREP start is refused while a swap is pending, every swap waits for channel preparation, and a memory test sets `CORE_WAS_RESET`, which refuses PREP and SWAP writes until cleared (`table_ctrl`, `axil_regs`) | Review cases DR-12 to DR-14: groups of one update split across both tables, a swap after a reset or memory test putting a half-written table in use, the first swap not waiting for its group |
  | A pipeline stage in the narrowing unit and in the multiply-accumulate of `chan_prep`, and the microprogram rescheduled for a product latency of six (126 of 128 cycles a group) | full-3: `u_chan_prep.u_narrow.twice_q` -1.24 ns and `u_chan_prep.u_mac` -0.88 ns at sign-off, already the worst at detailed placement |
  | The lanes' table multiples and cancellation operands restructured, and the cancellation and LLR products given a second cycle each (latency 33 to 35 cycles of the 36 allowed) | full-3: `u_cancel` -0.87 ns, `u_llr` -0.76 ns, `far_table` and `near_table` -0.71 ns at sign-off |
  | `bist_rdata` leaves a register, so a memory-test read shows three cycles after its strobe instead of two | full-3: -0.755 ns at the `bist_rdata` outputs at sign-off, and at best +0.23 ns at detailed placement on the direct path, with 0.3 to 0.5 ns lost after placement |
  | Valid bits, phase registers, pointers and sequencers moved behind their unit's clock gate (free-running flops of the detector from 219 to 55) | full-3: idle 16.50% and half load 58.60% of full load; each free-running flop costs about 12 uW at idle with its clock leaf |
- Two mutants survive in the latest draw, each with a reason that no port can show it: an acknowledge in `table_ctrl` that falls one cycle later but inside the register reset, and a clock gate in `chan_prep` that only reloads a bank with the value it already holds. A survivor in the LLR unit (a valid bit left without reset) was caught by a scan-mode reset with the clocks stopped, added to the `core_reset` run. Mutant 25 of sign-off 1.6d's draw holds bit 2 of `magnitude` at 1 in the threshold comparison of lane 0's `u_pair_children` (rtl/kbest_children.sv, line 64), and no test can catch it. Yosys unrolls the loop into one comparison per threshold, and the mutant sits in the one against `threshold[8]`, which is r22 shifted left by three. Its three low bits are always zero, so the comparison never depends on bits 2 to 0 of the magnitude. The `extreme` case already places centres a few sixteenths below each multiple of r22 for the other comparisons. On the present RTL, sign-off proves mutant 25 equivalent and catches 30 of 30 mutants over all modules and 18 of 20 in control logic (`signoff run --only lock,design,bench,coverage,mutants` at b5a8f15). Other runs on the same RTL reported it as a survivor when the proof stopped without a verdict (function sign-off in CI at ae76333, and the sign-off of full-5's trial database), so it may show again.
- Only `LANES` = 2 is simulated by the testbench.
- `signoff/pending` lists every item that the sign-off run found open, with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `mimo_det` |
| `tb/` | Self-checking top-level testbench, scan-shift and reset benches, power record and replay |
| `model/` | Bit-exact Python model and the vector generator |
| `tests/cases/` | Generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow: synthesis, scan, floorplan, power grid, placement, clock trees, routing, fill, GDS and views |
| `scripts/` | Content stamps, the floorplan check, netlist simulations, power ratios, clock and utilization reports, the clock estimate of a stage database on given parasitics, the parasitics comparison, the picture palette for runs/ |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table and records |

## Building and testing

The test command, which `.ci/run` calls, is

    bash .ci/run

It runs the model's self-check and the vector comparison (`make vectors-check`), `signoff run signoff/mimo_det.toml --only lock,design,bench,coverage,mutants` (`make ci-function`), the flow through global placement (`make global_place`), `signoff run --early` on the placed database (`make ci-early`) and the floorplan and scan check (`make ci-floorplan`). `make flow` runs the flow through detailed placement and `make final` through fill and the GDS. Each stage reruns when the content of its inputs changes, so `build/` may be a link to a cache folder.

`make signoff` builds the GDS from a clean checkout (through the timing ECO; `ECO=0` streams the routed database without it), runs `signoff run signoff/mimo_det.toml` with the project's own checks beside it, and leaves the verdict and each check's result in `build/signoff_results/summary.txt`. The own checks are `make utilization` (standard cells without fill plus macros over the core, 52 to 56%), `make clock-report` (insertion, skew and slew of both clocks at each corner and mode, from the extracted wires), `make scan-shift` (a pattern flushed through every chain of the routed netlist), `make reset-xprop` (a four-state Icarus run in which no handshake output is unknown after reset) and `make power-ratio` (idle and half-load power against full load, and the share of gated flops, from the bench's three runs replayed on the routed netlist, with the pass-through's and the macros' power in each run given apart), `make views` (the hand-off views below, each read back) and `make topmetal2` (no TopMetal2 shape anywhere in the GDS, with the layer numbers taken from the kit's layer properties). `make power-cts` gives the same power ratios on the clock stage's netlist with wires estimated from placement, so that a clock tree is judged before it is routed. `make own-check-faults` shows the netlist simulations failing on a cut chain, a chain with its scan enable tied low and a flop with its reset tied off, the TopMetal2 check failing on a GDS with one shape added, and each read-back of the views failing on a copy with one view broken. The last `make signoff`, full-10 from an empty `build/` (sign-off at 500bc2b), gave SIGNOFF PASS with every own check passing, and `--release` on its build gave SIGNOFF PASS (runs/full-10.rst); full-9's, at 3e3d870, had passed sign-off with clock-report failing (runs/full-9.rst), and full-6's, at 7023930, had given SIGNOFF FAIL on the core clock's port skew (runs/full-6.rst).

## Hand-off views

`make views` writes the views for chip integration from the final database into `build/mimo_det/views/`: the GDS, the abstract LEF, Liberty timing models at the slow, typical and fast corners, the routed netlist with and without fill, SPEF at the three corners and the SDC of both modes. Each is read back once (KLayout, OpenROAD or OpenSTA), and a view that can't be written or read back fails the target. The integration notes describe them.

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow scripts' IHP SG13G2 platform in `$FLOW_HOME`, whose standard-cell Liberty the flow reads because sign-off reads it.
