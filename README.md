# mimo_det

mimo_det is the 2x2 MIMO sphere-decoding detector of a powerline modem, built as a clock-gated hard macro in IHP SG13G2 at 150 MHz. It takes one received subcarrier every four cycles, whitens and rotates it with a per-group table prepared on the block, runs a K-best search (K = 4) over the four real levels in two lanes, and returns up to 16 max-log LLRs of 6 bits. The channel tables sit in six single-port SRAM macros, written by the block's own channel-preparation unit from estimates that firmware loads over AXI4-Lite.

![Routed layout, flow run full-3](runs/full3_routed.png)

The design is not signed off. The last whole sign-off is flow run full-3's (runs/full-3.rst): `make signoff ECO=0` at commit 9c38169 gave SIGNOFF OPEN, 26 checks passing, with slack, clocks and electrical open and the power ratios missed. Since then the RTL and the flow have changed for closure (listed under Open items). Flow run full-5 (runs/full-5.rst) is `make signoff` in a clean checkout with an empty `build/`: synthesis and placement at 745b8bc (+0.292 ns of setup slack at detailed placement), then the clock stage and global routing again at each fix. Its global routes have not yet met the routing gate, which holds detailed routing back until setup on the global routes is within -0.05 ns with no overflow and hold met: the best, at f04e11d, read setup -0.313 ns, hold -0.045 ns and one gcell one track over. A detailed-routing trial of that database outside `make` (routing gate left out, 6 threads) routed with no violation and read setup -0.064 ns and hold -0.110 ns on extracted wires at sign-off's capacitance scale. The timing ECO of commit ae76333 finished on it (setup +0.139 ns, hold +0.053 ns), and `signoff run` on the result found slack and the electrical limits met, with one timing miss: the core clock's port skew, 0.542 ns against 0.5 ns on five registers behind input ports. DRC, LVS, IR drop, the gate-level bench and the rest passed; the verdict was SIGNOFF FAIL only on the pending rows that no longer have a miss under them and on the run record of full-3, with clocks open (runs/full-5.rst). That trial is not a release: its route ran without the routing gate.

## Targets and results

Figures from `make signoff ECO=0 SIGNOFF_ARGS=--record` on flow run full-3 (commit 9c38169, RTL of 92ffad3, build started empty) are marked full-3 sign-off. Those of the RTL checks come from `signoff run --only lock,design,bench,coverage,mutants` in CI at commit 97fe5b6, on the present RTL.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, one 1,024-tone symbol | at most 4,096 cycles | 4,093 cycles | function sign-off at 97fe5b6 (CI), bench |
| Latency, accept to LLR transfer | at most 36 cycles | 35 cycles | same |
| Bit-exact against the model | all runs | 15 of 15 items pass | same |
| Gate-level bench, routed netlist | all runs, random and all-ones starts | passes (24 of 24 items) | full-3 sign-off, gatesim |
| Coverage of lines and branches | 90% | passes (3 of 3 items) | function sign-off at 97fe5b6 (CI), coverage |
| Mutants caught | 85% and 70% | passes, 2 survivors | function sign-off at 97fe5b6 (CI), mutants |
| Core clock, slow corner with OCV | 6.667 ns | setup -1.259 ns inside the core (225 of 18,906 endpoints), -0.755 ns at the `bist_rdata` outputs (40 of 313 endpoints) | full-3 sign-off, slack |
| Hold at the fast corner | 0 ns | -0.046 ns at SRAM data pins (func, 6 endpoints), -0.074 ns on `rst_n` and removal -0.000125 ns on `axi_aresetn` in shift mode | same |
| Outline | 3:2, long side west to east | 2,340.00 x 1,561.14 um core (ratio 1.499) | full-3 |
| Utilization of the routed block | 54% | 52.91% | full-3 sign-off, `make utilization` |
| Flops behind clock gates | at least 90% | 97.89% (99.42% on full-4's clock stage at cba43db, `make power-cts`) | full-3 sign-off, `make power-ratio` |
| Idle and half-load power | 15% and 55% of full load | 16.50% and 58.60% of 36.49 mW (5.70% and 54.18% of 26.05 mW on full-4's clock stage at cba43db, estimated wires) | same, extracted wires |
| Offset between the two clock trees | reported; the crossings' slack decides | 205 ps at the slow corner, 61 ps fast, 90 ps typical | full-3 sign-off, `make clock-report` |
| Clock slew | 150 ps at the typical corner | 211.16 ps, 17 of 8,828 register clock pins over | full-3 sign-off, clocks |
| Electrical limits | none over | fanout passes; 13 slew and 36 capacitance pins over at the slow corner | full-3 sign-off, electrical |
| Static IR drop | 2% per rail | passes | full-3 sign-off, ir |
| DRC and LVS | clean | both pass | full-3 sign-off, drc and lvs |
| Scan chains | four, balanced | four, flushed without error | full-3 sign-off, `make scan-shift` |
| Control outputs after reset | known | known | full-3 sign-off, `make reset-xprop` |
| Size | about 32,000 cells planned | 59,370 logic cells | synthesis of full-4 (ebe96b9) |

The size is nearly twice the plan because the kit has no full-adder cell and each lane keeps two children of every parent ready for its one-cycle merge. Two lanes is the fewest that the throughput allows, so `LANES` is 2. The specification's Size section has the breakdown.

## Open items

- **Routing.** Detailed routing starts only from a global route with setup within -0.05 ns, no overflow, hold met in both modes at the slow and fast corners and no slew, capacitance or fanout violation (flow/route_gate.tcl, which replaced the -1.5 ns floor of full-3). No global route of the new design has met it yet. On full-4 the W macro rows were walls for the W row data and its clock (setup -1.162 ns with a 60 um crossing in each row, runs/full-4.rst). On full-5 (runs/full-5.rst) the W row registers sit in one block south of the crossing, no clock net crosses table B's row except through a buffer in an opening, the unit gates sit on the side of the row where most of their loads lie, and the macro taps come only off the core clock's trunk; the W row paths then left the failing set. The best global route (f04e11d) read setup -0.313 ns (an R macro's enable from `bist_en`), hold -0.045 ns (a crossing into `u_chan_prep` that hold repair leaves, RSZ-0064) and one gcell one track over at the east mouth of the W channel. The trial route of that database read setup -0.064 ns once extracted (at sign-off's capacitance scale), 0.249 ns better than its global route, so the gate's setup bound on global-route figures holds back databases that the ECO can finish; it is unchanged until that is decided. Still open on the global routes: the hold endpoints that the resizer leaves, and the overflow at the channel's east mouth.
- **ECO.** The ECO's router stall on full-3 had its cause in a via on the Metal5 track 0.08 um outside a macro edge, whose Metal4 pad reached the macro's supply stripes; the power-grid stage now closes those edge tracks and obstructs the stripes on Metal4 (flow/macro_metal.tcl, runs/full-3-eco.rst). The ECO has now finished on a routed database: on full-5's trial route (global route of f04e11d, outside `make`, 6 threads, ECO of ae76333) it took setup from -0.064 to +0.139 ns and hold from -0.110 to +0.053 ns on its own extraction, left no slew, capacitance or fanout violation, and routed its 117 changed nets with 0 violations after one antenna round (runs/full-5.rst). Its register-clock rebalancing, written for the earlier trees, stopped it on the first attempt and was taken out (ae76333).
- **Timing, clocks, electrical and power at sign-off** stand at full-3's figures in the table above and in signoff/pending until a `make signoff` of the new design gives a verdict. On full-5's trial database (global route of f04e11d, ECO of ae76333, runs/full-5.rst) sign-off found slack and the electrical limits met and clock slew within 150 ps, and the core clock's port skew 0.042 ns over its 0.5 ns bound; power was not measured by the own checks there. On full-4's clock stage (cba43db, estimated wires) idle was 5.70% and half load 54.18% of full load (`make power-cts`).
- **Flow and sign-off timing** agree within 5 ps on full-3's final database (run flow-io, commit 791ae6a) since the flow reads the flow platform's standard-cell Liberty, as sign-off does, and scales each corner's capacitance as sign-off's extraction does (runs/flow-io.rst). On full-3 the flow had read the `bist_rdata` outputs 0.3 ns better than sign-off.
- **Clock report.** The offset between the two trees' mean arrivals is reported, not judged, because every crossing is timed with both trees' real arrivals and the chip's 100 ps port skew in its uncertainty, so the crossings' slack decides. Clock slew at the typical corner is still judged.
- **RTL freeze** was declared at commit 92ffad3, and flow run full-3 was built from it. Each RTL change since has its reason in a full-3 report or a review case:

  | Change | Reason |
  |---|---|
  | A PREP start is refused while a swap is pending, every swap waits for channel preparation, and a memory test sets `CORE_WAS_RESET`, which refuses PREP and SWAP writes until cleared (`table_ctrl`, `axil_regs`) | Review cases DR-12 to DR-14: groups of one update split across both tables, a swap after a reset or memory test putting a half-written table in use, the first swap not waiting for its group |
  | A pipeline stage in the narrowing unit and in the multiply-accumulate of `chan_prep`, and the microprogram rescheduled for a product latency of six (126 of 128 cycles a group) | full-3: `u_chan_prep.u_narrow.twice_q` -1.24 ns and `u_chan_prep.u_mac` -0.88 ns at sign-off, already the worst at detailed placement |
  | The lanes' table multiples and cancellation operands restructured, and the cancellation and LLR products given a second cycle each (latency 33 to 35 cycles of the 36 allowed) | full-3: `u_cancel` -0.87 ns, `u_llr` -0.76 ns, `far_table` and `near_table` -0.71 ns at sign-off |
  | `bist_rdata` leaves a register, so a memory-test read shows three cycles after its strobe instead of two | full-3: -0.755 ns at the `bist_rdata` outputs at sign-off, and at best +0.23 ns at detailed placement on the direct path, with 0.3 to 0.5 ns lost after placement |
  | Valid bits, phase registers, pointers and sequencers moved behind their unit's clock gate (free-running flops of the detector from 219 to 55) | full-3: idle 16.50% and half load 58.60% of full load; each free-running flop costs about 12 uW at idle with its clock leaf |
- Two mutants survive in the latest draw, each with a reason that no port can show it: an acknowledge in `table_ctrl` that falls one cycle later but inside the register reset, and a clock gate in `chan_prep` that only reloads a bank with the value it already holds. A survivor in the LLR unit (a valid bit left without reset) was caught by a scan-mode reset with the clocks stopped, added to the `core_reset` run. Mutant 25 of sign-off 1.6d's draw holds bit 2 of `magnitude` at 1 in the threshold comparison of lane 0's `u_pair_children` (rtl/kbest_children.sv, line 64), and no test can catch it. Yosys unrolls the loop into one comparison per threshold, and the mutant sits in the one against `threshold[8]`, which is r22 shifted left by three. Its three low bits are always zero, so the comparison never depends on bits 2 to 0 of the magnitude. The `extreme` case already places centres a few sixteenths below each multiple of r22 for the other comparisons. On the present RTL, sign-off proves mutant 25 equivalent and catches 30 of 30 mutants over all modules and 18 of 20 in control logic (`signoff run --only lock,design,bench,coverage,mutants` at b5a8f15). Other runs on the same RTL reported it as a survivor when the proof stopped without a verdict (function sign-off in CI at ae76333, and the sign-off of full-5's trial database), so it may show again.
- Utilization: full-5's trial database after the ECO (global route of f04e11d, ECO of ae76333) is at 51.64% (standard cells without fill plus macros over the core), under the 52 to 56% band of `make utilization`, inside the locked outline goal. Not yet addressed.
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
| `scripts/` | Content stamps, the floorplan check, netlist simulations, power ratios, clock and utilization reports, the picture palette for runs/ |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table and records |

## Building and testing

The test command, which `.ci/run` calls, is

    bash .ci/run

It runs the model's self-check and the vector comparison (`make vectors-check`), `signoff run signoff/mimo_det.toml --only lock,design,bench,coverage,mutants` (`make ci-function`), the flow through global placement (`make global_place`), `signoff run --early` on the placed database (`make ci-early`) and the floorplan and scan check (`make ci-floorplan`). `make flow` runs the flow through detailed placement and `make final` through fill and the GDS. Each stage reruns when the content of its inputs changes, so `build/` may be a link to a cache folder.

`make signoff` builds the GDS from a clean checkout (through the timing ECO; `ECO=0` streams the routed database without it), runs `signoff run signoff/mimo_det.toml` with the project's own checks beside it, and leaves the verdict and each check's result in `build/signoff_results/summary.txt`. The own checks are `make utilization` (standard cells without fill plus macros over the core, 52 to 56%), `make clock-report` (insertion, skew and slew of both clocks at each corner and mode, from the extracted wires), `make scan-shift` (a pattern flushed through every chain of the routed netlist), `make reset-xprop` (a four-state Icarus run in which no handshake output is unknown after reset) and `make power-ratio` (idle and half-load power against full load, and the share of gated flops, from the bench's three runs replayed on the routed netlist, with the pass-through's and the macros' power in each run given apart), `make views` (the hand-off views below, each read back) and `make topmetal2` (no TopMetal2 shape anywhere in the GDS, with the layer numbers taken from the kit's layer properties). `make power-cts` gives the same power ratios on the clock stage's netlist with wires estimated from placement, so that a clock tree is judged before it is routed. `make own-check-faults` shows the netlist simulations failing on a cut chain, a chain with its scan enable tied low and a flop with its reset tied off, the TopMetal2 check failing on a GDS with one shape added, and each read-back of the views failing on a copy with one view broken. The last `make signoff` ran at commit 9c38169 with `ECO=0` on flow run full-3, whose stages were built from an empty `build/`, and gave SIGNOFF OPEN (not signed off) with slack, clocks and electrical open, and utilization, scan-shift and reset-xprop passing and clock-report and power-ratio missing among the own checks (runs/full-3.rst).

## Hand-off views

`make views` writes the views for chip integration from the final database into `build/mimo_det/views/`: the GDS, the abstract LEF, Liberty timing models at the slow, typical and fast corners, the routed netlist with and without fill, SPEF at the three corners and the SDC of both modes. Each is read back once (KLayout, OpenROAD or OpenSTA), and a view that can't be written or read back fails the target. The integration notes describe them.

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow scripts' IHP SG13G2 platform in `$FLOW_HOME`, whose standard-cell Liberty the flow reads because sign-off reads it.
