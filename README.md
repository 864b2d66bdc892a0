# mimo_det

mimo_det is the 2x2 MIMO sphere-decoding detector of a powerline modem, built as a clock-gated hard macro in IHP SG13G2 at 150 MHz. It takes one received subcarrier every four cycles, whitens and rotates it with a per-group table prepared on the block, runs a K-best search (K = 4) over the four real levels in two lanes, and returns up to 16 max-log LLRs of 6 bits. The channel tables sit in six single-port SRAM macros, written by the block's own channel-preparation unit from estimates that firmware loads over AXI4-Lite.

![Routed layout, flow run full-3](runs/full3_routed.png)

The design is not signed off. Flow run full-3 (runs/full-3.rst) built the full design from an empty `build/` in a fresh clone and ran a whole `make signoff` on it, every check of the `signoff` command in both modes and the project's own checks beside it. The timing ECO could not route one net of that run, so fill, GDS and sign-off ran on the routed database without it (`make signoff ECO=0`). The verdict was SIGNOFF OPEN (not signed off), 26 checks passing: slack, clocks and electrical stay open, and every other check of the command passes. Setup misses by 1.259 ns inside the core and 0.755 ns at the `bist_rdata` outputs, power misses both ratios, and the register clock tree is 205 ps late at the slow corner. RTL freeze is declared at commit 92ffad3.

## Targets and results

Figures from `make signoff ECO=0 SIGNOFF_ARGS=--record` on flow run full-3 (commit 9c38169, RTL of 92ffad3, build started empty) are marked full-3 sign-off.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, one 1,024-tone symbol | at most 4,096 cycles | 4,093 cycles | full-3 sign-off, bench |
| Latency, accept to LLR transfer | at most 36 cycles | 33 cycles | same |
| Bit-exact against the model | all runs | 16 of 16 items pass | same |
| Gate-level bench, routed netlist | all runs, random and all-ones starts | passes (24 of 24 items) | full-3 sign-off, gatesim |
| Coverage of lines and branches | 90% | passes (3 of 3 items) | full-3 sign-off, coverage |
| Mutants caught | 85% and 70% | passes, 3 survivors | full-3 sign-off, mutants |
| Core clock, slow corner with OCV | 6.667 ns | setup -1.259 ns inside the core (225 of 18,906 endpoints), -0.755 ns at the `bist_rdata` outputs (40 of 313 endpoints) | full-3 sign-off, slack |
| Hold at the fast corner | 0 ns | -0.046 ns at SRAM data pins (func, 6 endpoints), -0.074 ns on `rst_n` and removal -0.000125 ns on `axi_aresetn` in shift mode | same |
| Outline | 3:2, long side west to east | 2,340.00 x 1,561.14 um core (ratio 1.499) | full-3 |
| Utilization of the routed block | 54% | 52.91% | full-3 sign-off, `make utilization` |
| Flops behind clock gates | at least 90% | 97.89% | full-3 sign-off, `make power-ratio` |
| Idle and half-load power | 15% and 55% of full load | 16.50% and 58.60% of 36.49 mW | same, extracted wires |
| Clock skew between domains | register tree within 100 ps of the core tree | 205 ps at the slow corner, 61 ps fast, 90 ps typical | full-3 sign-off, `make clock-report` |
| Clock slew | 150 ps at the typical corner | 211.16 ps, 17 of 8,828 register clock pins over | full-3 sign-off, clocks |
| Electrical limits | none over | fanout passes; 13 slew and 36 capacitance pins over at the slow corner | full-3 sign-off, electrical |
| Static IR drop | 2% per rail | passes | full-3 sign-off, ir |
| DRC and LVS | clean | both pass | full-3 sign-off, drc and lvs |
| Scan chains | four, balanced | four, flushed without error | full-3 sign-off, `make scan-shift` |
| Control outputs after reset | known | known | full-3 sign-off, `make reset-xprop` |
| Size | about 32,000 cells planned | 57,420 logic cells | synthesis of full-3 |

The size is nearly twice the plan because the kit has no full-adder cell and each lane keeps two children of every parent ready for its one-cycle merge. Two lanes is the fewest that the throughput allows, so `LANES` is 2. The specification's Size section has the breakdown.

## Open items

- **ECO.** `make final` runs a timing ECO on the routed database (flow/eco.tcl, with eco_open.tcl, eco_clock.tcl, eco_drivers.tcl and eco_report.tcl) before fill. It opens the stage with placement estimates under the routing stage's SPEF, splits clock nets over a fanout of 8, twins or resizes clock leaves whose register pins are over 150 ps, takes links out of the register tree's delay chain until it sits at the core tree's mean on the extracted wires, repairs the electrical limits with the scan ports free, repairs hold and (by sizing only) setup, strengthens overloaded drivers, repairs hold again in the shift mode, and routes only the changed nets. On full-2's routed database (scratch trials, not flow runs) it left 0 router violations, setup -0.774 ns (TNS -70.8 ns), hold +0.044 ns, the register tree 25 ps from the core tree and every register clock pin under 150 ps; a later trial with driver strengthening everywhere and placement estimates left no slew or capacitance violation, but its setup repair, able to buffer there, strung 40 sg13g2_buf_1 on one path (-1.80 ns), so setup repair in the ECO now only sizes. The ECO as it stands has not finished on any database. On full-3 it did not finish: the router kept one net (from an ECO buffer into `u_coef_store.w_row1[26]`) short against the top edge of a W macro on Metal4 through 64 iterations and a further attempt from a new global route. The router had put a via on the Metal5 track 0.08 um above the macro, whose Metal4 pad reaches the macro's supply stripes, and it only costs those stripes. The flow now covers each SRAM with a Metal4 obstruction and closes the Metal5 track beside each north and south edge (runs/full-3-eco.rst). With them the ECO's router reached 0 violations on full-3's database at its eleventh iteration. The rest of that stage (antenna rounds, extraction and timing) had not ended when this was recorded. Until it routes, `make signoff ECO=0` signs off the routed database without it, which leaves the figures below open.
- **Setup.** Inside the core the misses are add-and-compare chains: the narrowing unit of `chan_prep` (-1.259 ns, from `form_c` into `u_narrow.twice_q`), its multiply-accumulate, the lanes' tables, `u_cancel` and `u_llr.magnitude`. The `bist_rdata` outputs miss by 0.755 ns (1.597 ns in full-2); their drivers are what the ECO strengthens.
- **Hold and removal.** Hold misses by 0.046 ns at SRAM data pins at the fast corner. In shift mode, `rst_n` into `u_axil_regs.core_reset_q` misses hold by 0.074 ns and `axi_aresetn` into `u_regs_reset.first_q` removal by 0.000125 ns. The ECO repairs both modes; in the full-2 trial hold ended at +0.044 ns on the extracted wires in the functional mode and at +0.050 ns in the session's shift-mode repair.
- **Power.** Idle 16.50% and half load 58.60% of 36.49 mW (17.70% and 59.70% of 39.46 mW in full-2). The builder's delay buffers are now sg13g2_buf_8 and take 1.96 mW at idle, the upper tree's sg13g2_buf_16 1.90 mW and the 176 ungated flops 1.04 mW. Half load at 55% needs the idle share near 10%, so the always-on part of the tree has to shrink further: fewer delay buffers (balancing the gated branches otherwise) or a tree of smaller buffers.
- **Clocks.** The register tree is 205 ps late against the core tree at the slow corner on extracted wires (51 ps on the clock stage's estimates), and 17 register clock pins (55 clock-network pins) have a slew over 150 ps at the typical corner. Both are what the ECO's clock edits repair.
- **Electrical.** 13 pins over the slew limit and 36 over the capacitance limit at the slow corner, and one SRAM output pin over its 64 fF at the typical and fast corners, all on extracted wires. Fanout passes.
- **RTL freeze** was declared at commit 92ffad3, and flow run full-3 was built from it. Each RTL change since has its reason in a full-3 report or a review case:

  | Change | Reason |
  |---|---|
  | A PREP start is refused while a swap is pending, every swap waits for channel preparation, and a memory test sets `CORE_WAS_RESET`, which refuses PREP and SWAP writes until cleared (`table_ctrl`, `axil_regs`) | Review cases DR-12 to DR-14: groups of one update split across both tables, a swap after a reset or memory test putting a half-written table in use, the first swap not waiting for its group |
  | A pipeline stage in the narrowing unit and in the multiply-accumulate of `chan_prep`, and the microprogram rescheduled for a product latency of six (126 of 128 cycles a group) | full-3: `u_chan_prep.u_narrow.twice_q` -1.24 ns and `u_chan_prep.u_mac` -0.88 ns at sign-off, already the worst at detailed placement |
  | The lanes' table multiples and cancellation operands restructured, and the cancellation and LLR products given a second cycle each (latency 33 to 35 cycles of the 36 allowed) | full-3: `u_cancel` -0.87 ns, `u_llr` -0.76 ns, `far_table` and `near_table` -0.71 ns at sign-off |
  | `bist_rdata` leaves a register, so a memory-test read shows three cycles after its strobe instead of two | full-3: -0.755 ns at the `bist_rdata` outputs at sign-off, and at best +0.23 ns at detailed placement on the direct path, with 0.3 to 0.5 ns lost after placement |
  | Valid bits, phase registers, pointers and sequencers moved behind their unit's clock gate (free-running flops of the detector from 219 to 55) | full-3: idle 16.50% and half load 58.60% of full load; each free-running flop costs about 12 uW at idle with its clock leaf |
- Three mutants survive, each with a reason that no port can show it. A slicing compare in `kbest_children` whose low bits the centre's factor of 16 fixes, an acknowledge in `table_ctrl` that falls one cycle later but inside the register reset, and a clock gate in `chan_prep` that only reloads a bank with the value it already holds.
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

`make signoff` builds the GDS from a clean checkout (with `ECO=0`, from the routed database without the timing ECO), runs `signoff run signoff/mimo_det.toml` with the project's own checks beside it, and leaves the verdict and each check's result in `build/signoff_results/summary.txt`. The own checks are `make utilization` (standard cells without fill plus macros over the core, 52 to 56%), `make clock-report` (insertion, skew and slew of both clocks at each corner and mode, from the extracted wires), `make scan-shift` (a pattern flushed through every chain of the routed netlist), `make reset-xprop` (a four-state Icarus run in which no handshake output is unknown after reset) and `make power-ratio` (idle and half-load power against full load, and the share of gated flops, from the bench's three runs replayed on the routed netlist), `make views` (the hand-off views below, each read back) and `make topmetal2` (no TopMetal2 shape anywhere in the GDS, with the layer numbers taken from the kit's layer properties). `make own-check-faults` shows the netlist simulations failing on a cut chain, a chain with its scan enable tied low and a flop with its reset tied off, the TopMetal2 check failing on a GDS with one shape added, and each read-back of the views failing on a copy with one view broken. The last `make signoff` ran at commit 9c38169 with `ECO=0` on flow run full-3, whose stages were built from an empty `build/`, and gave SIGNOFF OPEN (not signed off) with slack, clocks and electrical open, and utilization, scan-shift and reset-xprop passing and clock-report and power-ratio missing among the own checks (runs/full-3.rst).

## Hand-off views

`make views` writes the views for chip integration from the final database into `build/mimo_det/views/`: the GDS, the abstract LEF, Liberty timing models at the slow, typical and fast corners, the routed netlist with and without fill, SPEF at the three corners and the SDC of both modes. Each is read back once (KLayout, OpenROAD or OpenSTA), and a view that can't be written or read back fails the target. The integration notes describe them.

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT`.
