# mimo_det

mimo_det is the 2x2 MIMO sphere-decoding detector of a powerline modem, built as a clock-gated hard macro in IHP SG13G2 at 150 MHz. It takes one received subcarrier every four cycles, whitens and rotates it with a per-group table prepared on the block, runs a K-best search (K = 4) over the four real levels in two lanes, and returns up to 16 max-log LLRs of 6 bits. The channel tables sit in six single-port SRAM macros, written by the block's own channel-preparation unit from estimates that firmware loads over AXI4-Lite.

![Clock trees built, flow run full-1](runs/full1_cts.png)

The design is not signed off. The full design has been placed and given its clock trees on the final core (flow run full-1), and an earlier placement was routed with no DRC or LVS error (run route-trial). Routing of full-1 and the full sign-off run are still open, and so is RTL freeze.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, one 1,024-tone symbol | at most 4,096 cycles | 4,093 cycles | `signoff run --only bench`, 020f68a |
| Latency, accept to LLR transfer | at most 36 cycles | 33 cycles | same |
| Bit-exact against the model | all runs | 12 of 12 runs pass | same |
| Gate-level bench, synthesized netlist | all runs, random and all-ones starts | 12 of 12 runs pass | `signoff run --only gatesim`, 020f68a |
| Coverage of lines and branches | 90% | passes (3 of 3 items) | `signoff run --only coverage`, 020f68a |
| Mutants caught | 85% and 70% | passes, 3 survivors | `signoff run --only mutants`, 020f68a |
| Core clock, slow corner with OCV | 6.667 ns | WNS -0.813 ns after the clock trees (estimated wires) | flow run full-1 |
| Hold at the fast corner | 0 ns | +0.050 ns after the clock trees (estimated wires) | flow run full-1 |
| Setup and hold after routing | 0 ns | -3.085 ns and -0.034 ns at sign-off on the earlier placement | route-trial |
| Outline | 3:2, long side west to east | 2,340.00 x 1,561.14 um core (ratio 1.499) | global placement after full-1 |
| Utilization of the routed block | 54% | 53.67% after the clock trees | flow run full-1 |
| Flops behind clock gates | at least 90% | 97.89% | `make power-ratio` on full-1's clock stage |
| Idle and half-load power | 15% and 55% of full load | 17.55% and 59.63% of 38.3 mW (estimated wires) | same |
| Static IR drop | 2% per rail | passes on the earlier placement | route-trial |
| DRC and LVS | clean | both pass on the earlier placement | route-trial |
| Scan chains | four, balanced | four of 2,206 or 2,207 flops, flushed without error | `make scan-shift` on full-1's clock stage |
| Control outputs after reset | known | known from core cycle 3 | `make reset-xprop` on full-1's clock stage |
| Size | about 32,000 cells planned | 68,739 logic cells | synthesis of full-1 |

The size is twice the plan because the kit has no full-adder cell and each lane keeps two children of every parent ready for its one-cycle merge. Two lanes is the fewest that the throughput allows, so `LANES` is 2. The specification's Size section has the breakdown.

## Open items

- full-1's global route had no overflow, and read setup -1.046 ns and unrepaired hold misses (from -0.350 ns) on global-route wires, but its antenna repair had not finished after an hour and the stage was stopped. Detailed routing, fill, GDS and a whole `make signoff` have not run on it. `make signoff` exists and runs the command and the own checks, but no run of it has finished, so no run is recorded in `runs/signoff.csv`.
- Setup misses by 0.81 ns after the clock trees, mostly in the lanes' level-two and cancel paths and in the `chan_prep` multiply-accumulate. Setup repair strings long chains of rebuffer cells on side paths, and removing them after placement gave 0.74 ns back (runs/full-1.rst), so that step moves ahead of the clock stage next.
- There is no working ECO on the routed database. The one tried on the route trial left 838,435 router violations (runs/route-trial.rst).
- Power misses both ratios. The clock tree is built of sg13g2_buf_16 even where a leaf needs far less, and takes 5.2 mW of the 6.7 mW of idle power. The 181 ungated flops take most of the rest. A smaller tree and gating of `chan_prep`'s step counter, the lanes' phase registers and the memory-test read registers are the next work, and that RTL change is why RTL freeze is not declared yet.
- In full-1 one tie cell drove all 8,732 constant RESET_B pins, which the electrical check would fail. Global placement now gives each pin its own tie cell, and the core grew to 2,340.00 x 1,561.14 um for them, but only global placement has run on that core (WNS -0.842 ns with ideal clocks).
- The clock report on the route trial found clock slew above 150 ps at 14 register clock pins (typical corner) and the register tree's mean 224 ps early. full-1's tree is 11 ps apart at the slow corner on estimated wires, and its slew is not yet measured on extracted wires.
- Three mutants survive, each with a reason that no port can show it. A slicing compare in `kbest_children` whose low bits the centre's factor of 16 fixes, an acknowledge in `table_ctrl` that falls one cycle later but inside the register reset, and a clock gate in `chan_prep` that only reloads a bank with the value it already holds.
- Only `LANES` = 2 is simulated by the testbench.
- `signoff/pending` lists every item that a full run is expected to find open, with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `mimo_det` |
| `tb/` | Self-checking top-level testbench, scan-shift and reset benches, power record and replay |
| `model/` | Bit-exact Python model and the vector generator |
| `tests/cases/` | Generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow: synthesis, scan, floorplan, power grid, placement, clock trees, routing, fill, GDS and views |
| `scripts/` | Content stamps, the floorplan check, netlist simulations, power ratios, clock and utilization reports |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface and design review |
| `runs/` | Run table and records |

## Building and testing

The test command, which `.ci/run` calls, is

    bash .ci/run

It runs the model's self-check and the vector comparison (`make vectors-check`), `signoff run signoff/mimo_det.toml --only lock,design,bench,coverage,mutants` (`make ci-function`), the flow through global placement (`make global_place`), `signoff run --early` on the placed database (`make ci-early`) and the floorplan and scan check (`make ci-floorplan`). `make flow` runs the flow through detailed placement and `make final` through fill and the GDS. Each stage reruns when the content of its inputs changes, so `build/` may be a link to a cache folder.

`make signoff` builds the GDS from a clean checkout, runs `signoff run signoff/mimo_det.toml` and then the project's own checks, and leaves the verdict and each check's result in `build/signoff_results/summary.txt`. The own checks are `make utilization` (standard cells without fill plus macros over the core, 52 to 56%), `make clock-report` (insertion, skew and slew of both clocks at each corner and mode, from the extracted wires), `make scan-shift` (a pattern flushed through every chain of the routed netlist), `make reset-xprop` (a four-state Icarus run in which no handshake output is unknown after reset) and `make power-ratio` (idle and half-load power against full load, and the share of gated flops, from the bench's three runs replayed on the routed netlist). `make own-check-faults` shows the netlist simulations failing on a cut chain, a chain with its scan enable tied low and a flop with its reset tied off.

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT`.
