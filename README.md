# mimo_det

mimo_det is the 2x2 MIMO sphere-decoding detector of a powerline modem, built as a clock-gated hard macro in IHP SG13G2 at 150 MHz. It takes one received subcarrier every four cycles, whitens and rotates it with a per-group table prepared on the block, runs a K-best search (K = 4) over the four real levels in two lanes, and returns up to 16 max-log LLRs of 6 bits. The channel tables sit in six single-port SRAM macros, written by the block's own channel-preparation unit from estimates that firmware loads over AXI4-Lite.

![Placed layout, flow run trial-1](runs/trial_placement.png)

The design is not signed off. It is placed and timed at full size, and the clock tree, routing and sign-off of the layout are still open.

## Targets and results

| Target | Required | Measured | Run and commit |
|---|---|---|---|
| Throughput, one 1,024-tone symbol | at most 4,096 cycles | 4,093 cycles | bench `test=workload`, d66cfb5 |
| Latency, accept to LLR transfer | at most 36 cycles | 33 cycles | bench `test=workload` |
| Bit-exact against the model | all runs | 12 of 12 runs pass | `signoff run --only lock,design,bench` |
| Coverage of lines and branches | 90% | passes (3 of 3 items) | `signoff run --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | passes, 47 caught, 1 proved equivalent, 3 survivors | `signoff run --only mutants` |
| Core clock, slow corner with OCV | 6.667 ns | WNS -0.079 ns after placement | flow run trial-1 |
| Register clock | 13.333 ns | met after placement | flow run trial-1 |
| Hold at the fast corner | 0 ns | not repaired yet (-0.288 ns, ideal clocks) | flow run trial-1 |
| Outline | 3:2, long side west to east | 2,131.2 x 1,421.3 um core | flow run trial-1 |
| Utilization | 54% | 55.4% | flow run trial-1 |
| Flops behind clock gates | at least 90% | 97.9% (estimate, placed, no tree) | `scripts/power_ratio.tcl` on trial-1 |
| Idle and half-load power | 15% and 55% of full load | 5.85% and 54.42% of 20.8 mW (estimate, placed, no tree) | `scripts/power_ratio.tcl` on trial-1 |
| Static IR drop | 2% per rail | not measured yet | |
| DRC and LVS | clean | not run yet | |
| Size | about 32,000 cells planned | 68,602 logic cells | synthesis of trial-1 |

The size is twice the plan because the kit has no full-adder cell and each lane keeps two children of every parent ready for its one-cycle merge. Two lanes is the fewest that the throughput allows, so `LANES` is 2. The specification's Size section has the breakdown.

## Open items

- Clock trees, routing, GDS and the full sign-off run have not been done. A first tree on an earlier placement gave WNS -0.443 ns and hold +0.048 ns at 59.1% utilization, and its global route overflowed by one or two tracks beside the table-A W macros' read-data pins, where the read data and the `bist_rdata` nets share the W channel. That is the next floorplan change.
- The power figures are an estimate on the placed trial database, at the typical corner with estimated wires and no clock tree, from zero-delay gate activity of the three bench runs replayed outside the bench. Half load has only 0.6 points of margin, and the tree above the unit gates adds power to every run, so the routed figure will likely miss 55%. Most idle power comes from the 182 ungated flops, which is where the next gating work goes. The activity flow lives outside the repository so far, so `make` does not yet rebuild it.
- `signoff/pending` lists what a full run would find open.
- Three mutants survive, each with a reason that no port can show it. A slicing compare in `kbest_children` whose low bits the centre's factor of 16 fixes, an acknowledge in `table_ctrl` that falls one cycle later but inside the register reset, and a clock gate in `chan_prep` that only reloads a bank with the value it already holds.
- Only `LANES` = 2 is simulated by the testbench.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `mimo_det` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact Python model and the vector generator |
| `tests/cases/` | Generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow: synthesis, scan, floorplan, power grid, placement |
| `scripts/` | Content stamps and the floorplan check |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface and design review |
| `runs/` | Run table and records |

## Building and testing

The test command, which `.ci/run` calls, is

    bash .ci/run

It runs the model's self-check and the vector comparison (`make vectors-check`), `signoff run signoff/mimo_det.toml --only lock,design,bench,coverage,mutants` (`make ci-function`), the flow through global placement (`make global_place`), `signoff run --early` on the placed database (`make ci-early`) and the floorplan and scan check (`make ci-floorplan`). `make flow` runs the flow through detailed placement. Each stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT`.
