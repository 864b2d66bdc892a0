full-2: the first routed pass of the full design
================================================

The full design was taken from the placement of commit e2fd004 (tie net split, core 2,340.00 x 1,561.14 um) through the clock trees, global and detailed routing, fill and the GDS, with ``make final`` on 8 threads. The clock stage and the later stages ran with the flow of commit e711961. The RTL is that of commit 020f68a.

.. image:: full2_routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Run time
   * - Global placement
     - 90,802
     - 49.06%
     - -0.842
     - -85.69
     - -0.305 (ideal clocks)
     - 747 s
   * - Detailed placement and repair
     - 91,060
     - 49.18%
     - -0.429
     - -21.02
     - -0.305 (ideal clocks)
     - 396 s
   * - Clock trees and repair
     - 97,825
     - 53.58%
     - -0.913
     - -69.33
     - +0.051
     - 2,082 s
   * - Global routing and repair
     - 99,494
     - 54.35%
     - -1.130
     - -554.2
     - +0.036
     - 1,108 s
   * - Detailed routing, antenna rounds, extraction
     - 99,520
     - 54.35%
     - -1.287
     - -127.6
     - -0.024
     - 3,049 s
   * - Fill, DEF, netlist, GDS, SPEF
     - 99,520
     - 54.35%
     - -1.287
     - -127.6
     - -0.024
     - 80 s

Timing is at the slow corner with 5% OCV. Up to the clock stage the wires are estimated from placement, at global routing from the global routes, and after detailed routing they are extracted.

Clock trees
-----------

At the slow corner the core registers' clock arrives between 3.709 and 4.338 ns (mean 4.005 ns) and the register domain's between 4.042 and 4.422 ns (mean 4.086 ns), 81 ps apart. Every macro clock arrives 0.15 to 0.32 ns ahead of its read registers. The tree holds 2,445 sg13g2_buf_16, of which 207 are the builder's balancing buffers, and hold repair added 1,731 delay cells.

We tried a tree of sg13g2_buf_4 alone first, because the builder uses its root buffer for every level above the leaves. Built alone on this placement, it came to a third of the area and 45% of the clock power:

.. list-table::
   :header-rows: 1

   * - Tree buffers
     - Clock buffers
     - Area (um2)
     - Clock group power (mW)
     - Mean core insertion (ns)
   * - root sg13g2_buf_16, list buf_4 to buf_16
     - 2,334 buf_16, 169 buf_4
     - 108,300
     - 39.4
     - 4.15
   * - root and list sg13g2_buf_4
     - 2,509 buf_4
     - 36,500
     - 17.8
     - 5.10

The power is report_power's clock group at the slow corner with default activities, so it compares the trees but is not a figure of the design. With the whole clock stage run on it, the buf_4 tree spread the core registers' arrivals from 4.399 to 6.554 ns (2.15 ns), since the units behind two levels of clock gates came out up to 1.5 ns later than the rest. Setup ended at -1.250 ns (TNS -231.9 ns) and hold repair took 2,145 delay cells, so the stage went back to the buf_16 tree. A tree of low power needs balancing of the gated branches that the builder does not give, and it is listed as open.

Global routing
--------------

Global routing had no overflow with the stage's layer adjustments (Metal2 0.5, Metal3 0.25, 0.1 above). Setup read -2.106 ns at 1,479 endpoints on the global routes, and repair brought it to -1.116 ns with 59 buffers and 175 resized cells. Hold repair, at a margin of 0.1 ns, added 1,411 delay cells. With the tie net split, antenna repair took four rounds (153, 55, 4 and 2 violations, 104 jumpers) and finished at none, where in full-1 it had not finished in an hour. The stage took 18 minutes.

Setup at global routing is 0.2 ns worse than after the clock trees and the TNS eight times as large, because the global routes are longer than the placement estimates. The worst paths are the channel-preparation multiply-accumulate (``u_chan_prep.u_mac.sum_q``) and its narrowing stage, the rotation sums (``u_rotate.g_row[0].sum_q``), and the lanes' distance update into ``u_llr.distance``, about 40 stages of two-input gates in an add-and-compare chain.

Detailed routing
----------------

Detailed routing started from the global route at -1.130 ns, inside the stage's floor of -1.5 ns, and reached no violation in eight iterations (23,437, 12,488, 11,274, 413, 21, 1, 1, 0) in about 30 minutes. The antenna checker then found 22 nets, and two rounds of diodes and rerouting left none. Wire length is 5.27 m: 1.45 m on Metal2, 2.34 m on Metal3, 0.74 m on Metal4 and 0.74 m on Metal5. The whole stage, extraction included, took 51 minutes.

On the flow's own extraction, setup misses by up to 1.287 ns (TNS -127.6 ns) and hold by 0.024 ns. The 200 worst setup endpoints of the stage report fall into these groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Of the 200 worst
     - Worst (ns)
   * - ``bist_rdata`` outputs
     - 33
     - -1.29
   * - ``g_lane[*].u_llr.distance``
     - 51
     - -0.80
   * - ``g_lane[*].u_lane.far_table``, ``near_table``
     - 29
     - -0.85
   * - ``u_chan_prep.u_mac`` sum and carry
     - 44
     - -0.8
   * - ``u_chan_prep.u_narrow.twice_q``
     - 18
     - -0.8

The memory-test read data leaves ``u_coef_store.bist_show_q`` through a mux and 1.5 mm of wire to the ``bist_rdata`` ports, 4.9 ns against an output budget of about 3.6 ns::

   4.31 ^ u_coef_store.bist_show_q[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   6.24 ^ wire39064/X (sg13g2_buf_2)            0.30 pF
   9.15 v output38446/X (sg13g2_buf_1)
   9.17 v bist_rdata[3] (out)
  -1.29   slack (VIOLATED)

The other groups are add-and-compare chains of about 30 to 40 gates (see Global routing).

At the slow corner on extracted wires the core registers' clock arrives between 3.568 and 4.253 ns (mean 3.870 ns) and the register domain's between 4.039 and 4.420 ns (mean 4.085 ns). The two means are 215 ps apart, over the 100 ps that the port budgets allow, while on the placement estimates of the clock stage they were 81 ps apart. The register tree's delay buffers were sized on estimates, and need setting again on extracted wires.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on the cached stages of this run (not from an empty ``build/``), with ``signoff run -j 8`` and the own checks beside it. The whole command took 45 minutes, of which DRC 2,672 s. Its verdict was SIGNOFF FAIL, but every failed check failed only because a row of signoff/pending still listed it as open from before the routed design existed (``nothing fails under the pending row``). Those rows are removed. What stays open:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, sdc, constrained, exceptions, goals
     - pass (lines 99.7%, branches 99.1%, mutants 96.7% and 90.0% in control logic)
   * - gatesim, equiv, crossings
     - pass on the routed netlist
   * - placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics
     - pass (IR drop 0.185%, 654,067 vias, 0 router violations; DRC density not checked by the command)
   * - slack
     - open: setup -0.875 ns inside the core (375 of 18,903 endpoints, TNS -86.8 ns) and -1.597 ns at the ``bist_rdata`` outputs (58 endpoints); hold -0.016 ns at one SRAM data pin (func, fast); in shift mode hold -0.106 ns (``rst_n``) and removal -0.103 ns (``axi_aresetn``) at the fast corner
   * - clocks
     - open: 4 of 8,828 clock pins over 150 ps at the typical corner (250.55 ps)
   * - electrical
     - open: 16 tree root buffers of small gated nets drive up to 32 loads, 32 pins over the slew limit (up to 3.289 ns), 3 over the capacitance limit
   * - structure
     - open: the lockup latch, 5 constant ``s_axi_rdata`` bits and 12 unread address and data bits were not listed. They are listed under ``[[allow]]`` now, with reasons
   * - rtl
     - open: 333 registers' next states differ from the RTL and 311 have no partner, while equiv, gatesim and the bench pass. The cause was four groups of registers without reset whose next state is constant, which synthesis folds. With the RTL tying those bits instead, ``signoff run --only rtl`` against this run's netlist passes
   * - record
     - figures written to runs/signoff.csv

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``make utilization``
     - pass, 54.35% (99,520 standard cells 1,515,677 um2, macros 469,761 um2, core 3,653,068 um2; 156,264 fill cells left out)
   * - ``make scan-shift``
     - pass, four chains of 2,207, 2,207, 2,207 and 2,206 flops, one lockup latch, 0 wrong bits
   * - ``make reset-xprop``
     - pass, every handshake output known after reset
   * - ``make clock-report``
     - miss: register tree mean 213 ps after the core tree's at the slow corner (38 ps fast, 79 ps typical), 182 clock-network pins over 150 ps at the typical corner, 4 of them register pins
   * - ``make power-ratio``
     - miss: idle 17.70%, half load 59.70% of 39.46 mW, 97.89% of flops gated

The power report by cell group, at full load and idle (typical corner, extracted wires, pass-through traced out)::

   run      tree_mw  gates_mw  flops_mw ungated_mw  logic_mw  total_mw
   idle       5.528     0.068     0.015      1.097     0.275     6.983
   half      10.906     0.227     6.225      1.157     5.040    23.556
   full      16.283     0.381    11.909      1.222     9.663    39.458

The clock tree of sg13g2_buf_16 is 41% of the full-load power and 79% of the idle power.

What was not run
----------------

No ECO ran on this database. The scripted ECO that routes only the changed nets was tried on the route trial's database and left 546 router violations in one spot, so it is not in the flow. The stricter antenna deck of the kit was not run on the GDS.

What followed
-------------

Three things were tried on this run's results before the next full pass.

**Synthesis.** ABC mapped with one ``map`` pass, and Yosys does not pass ``-D`` into a script file, so the period target had no effect. A script that maps with ``&nf`` between rounds of restructuring gave 57,635 logic cells instead of 68,739 and cut the worst chains to about 24 gates. Flow run ``nf-trial`` took it through the clock trees in a scratch copy of this flow (4 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - full-2
     - nf-trial
   * - Detailed placement: WNS, TNS (ns), failing endpoints of the 200 listed
     - -0.429, -21.0, 127
     - -0.531, -19.2, 73
   * - Clock trees: WNS, TNS (ns)
     - -0.913, -69.3
     - -0.888, -46.8
   * - Clock trees: cells, utilization
     - 97,825, 53.58%
     - 87,019, 51.99%
   * - Global route before repair: WNS, TNS (ns), endpoints
     - -2.106, -511.9, 1,479
     - -2.253, -483.8, 1,270
   * - Global route after setup repair: WNS, TNS (ns), endpoints
     - -1.116, -477.8, 1,466
     - -1.090, -238.6, 384

After the clock trees TNS falls by a third, and after setup repair on the global routes by half, with a quarter of the failing endpoints, while the worst path (the ``chan_prep`` multiply-accumulate) moves little. The script is in the flow from the next pass on. The trial's global route was still in hold and antenna repair when this record was written.

**ECO.** The incremental ECO script ran on this run's routed database in a scratch copy (4 threads). It read setup -1.287 ns and hold -0.024 ns from the routing stage's SPEF, added 33 hold buffers, resized 494 cells for setup (estimated -0.617 ns afterwards), and its router reached no violation in the first pass. Three rounds of diodes followed, each routed to no violation, and one net stayed over the antenna ratio (260 against 200). From ``eco.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, TNS (ns, slow)
     - -1.287, -127.6
     - -0.741, -83.7
   * - Hold WNS (ns, fast)
     - -0.024
     - +0.046
   * - Cells changed, nets routed again
     - 
     - 447, 2,261
   * - Router violations
     - 0
     - 0

The stage took 73 minutes on 4 threads and is in the flow between detailed routing and fill. No sign-off ran on its database.

**RTL.** The ``rtl`` finding above was fixed in the RTL, and the check passes against this run's netlist.
