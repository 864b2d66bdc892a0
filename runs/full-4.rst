full-4: the closure RTL, new clock trees and the routing gate
==============================================================

The first run of the closure changes: the table-control fixes, the pipelined channel preparation, the restructured lanes and LLR units (latency 35), the registered memory-test read-back, the free-running registers moved behind their unit gates, the flow platform's Liberty with sign-off's capacitance scale, the read registers fixed at their macros' pins, setup repaired to 0.3 ns of margin at detailed placement, the new clock structure (flow/clock_tree.tcl), hold repaired in both modes, and detailed routing gated on the global-route figures. It ran in a worktree of the repository with ``build/`` on a cache folder, on 8 threads, moved forward between stages as noted below. It has not reached detailed routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Cells
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Run time
   * - Synthesis
     - ebe96b9
     - 59,370 logic cells, 9,644 flops, 175 clock gates
     -
     -
     -
     -
     - 83 s
   * - Global placement
     - fb646e7
     - 79,693
     - 48.90%
     - -0.259
     - -6.14
     - -0.294 (ideal clocks)
     - 612 s
   * - Detailed placement, repair to 0.3 ns margin
     - fb646e7
     - 79,871
     - 48.99%
     - +0.294
     - 0
     - -0.294 (ideal clocks)
     - 80 s
   * - Clock trees and repair (both modes)
     - fb646e7
     - 85,811
     - 51.08%
     - 0.000
     - 0
     - +0.050
     - 431 s

The stages were first run on the floorplan with the W macros 4.8 um apart (placement at ebe96b9 and 97fe5b6, clock trees at cba43db): global placement -0.240 ns, detailed placement +0.288 ns, clock stage +0.005 ns with hold +0.047 ns in 392 s. The figures below for the clock stage and its power come from that first floorplan (clock stage at cba43db, ``make power-cts`` on it at the same commit).

Against full-3, detailed placement went from -0.664 ns (TNS -22.7 ns) to +0.294 ns, and the clock stage from -0.927 ns (TNS -46.5 ns) and 3,028 s to 0.000 ns and 431 s. The worst paths at detailed placement were the rotation's first product stage (``u_rotate.z_re[0]``, +0.19 ns before the second repair), the level-two merge and the cancellation; every ``chan_prep`` path had over 0.3 ns.

Clock stage
-----------

Register clock arrivals at the slow corner are 2.641 to 3.550 ns (mean 2.883 ns) for ``core_clk`` and 2.921 to 3.224 ns (mean 2.996 ns) for ``axi_clk``. The crossings meet hold by 0.059 ns into the core and 0.051 ns out of it at the fast corner, with 2.41 ns of setup to spare. Every unit gate's enable meets setup, the tightest being ``u_chan_prep.u_unit_gate`` at 0.018 ns. Each macro's ``A_CLK`` leads its read registers by 0.42 to 0.52 ns.

``make power-cts`` on this stage (the bench's three runs replayed on the stage's netlist, typical corner, wires estimated from placement):

.. list-table::
   :header-rows: 1

   * - Run
     - Tree (mW)
     - Gates (mW)
     - Gated flops (mW)
     - Ungated flops (mW)
     - Logic (mW)
     - Total (mW)
   * - Idle
     - 0.920
     - 0.075
     - 0.014
     - 0.285
     - 0.191
     - 1.485
   * - Half load
     - 3.160
     - 0.207
     - 6.728
     - 0.285
     - 3.731
     - 14.112
   * - Full load
     - 5.401
     - 0.332
     - 12.848
     - 0.289
     - 7.176
     - 26.045

Idle is 5.70% and half load 54.18% of full load, and 99.42% of the detector's flops are gated (full-3 on extracted wires: 16.50%, 58.60% and 97.89%). The routed figures will come from the extracted wires.

Global routing
--------------

The first global route (Metal3 adjustment 0.35) left 26 gcells one or two horizontal tracks over, and 2 vertically, at the east mouth of the W channel (x 1,238 to 1,267 um, y 1,310 to 1,447 um), where the read registers now sit at the macro pins. Metal3 went back to 0.25 (commit 72f5f99).

The second routed without overflow, but setup repair started at -5.447 ns and stopped at -4.806 ns (119 endpoints), and hold repair started at -3.657 ns, all in and around ``u_coef_store``'s W row registers and the rotation's products. The stage was stopped, and the clock stage's database was routed again in a session of its own and timed on the global routes:

.. code-block:: text

   u_coef_store_u_unit_gate_group_1/X (sg13g2_buf_8)   fanout 6  0.808 pF   0.521 ns
   u_coef_store.u_w_select_gate.u_cell/GCLK                                  2.033 ns
   clkbuf_4_14_0_u_coef_store.u_w_select_gate.gated_clk/X  fanout 4  0.841 pF
   clock_cut_43/X (sg13g2_buf_4)                                              2.276 ns
   u_coef_store.w_row1[12] -> u_rotate.g_row[1].sum_q[9]    slack -6.649 ns (slow)
   u_coef_store.g_table[0].w1_held[12] -> w_row1[12]         hold -2.410 ns (fast)

The group buffer sits in the W channel and the ``w_select`` gate below table B's W row, and the W row registers lie on both sides of that row (116 below it, 76 in the channel, y 922 to 1,376 um), between the read registers in the channel and the rotation below the row (y 767 to 1,089 um). On the placement estimates these nets are short, and on the global routes they run around the whole row.

The first suspect was the power-grid stage's new Metal4 obstruction over each SRAM, added against the ECO's router short (runs/full-3-eco.rst), since Metal2 and Metal3 are obstructed over the macros already. The obstruction was narrowed to the supply stripes (commit 97fe5b6) and the run restarted from the power grid. Placement and the clock stage repeated their figures exactly, and so did global routing: setup repair again from -5.447 to -4.806 ns, hold repair again from -3.657 ns. The macro's own obstructions and supply pins already close Metal4 to the global router, and the stage was stopped. The narrower obstruction stays, since it still keeps vias off the stripes and leaves what the macro leaves open.

The W rows are walls, and 192 bits of W row data have to cross table B's row from the read registers in the channel to the rotation. The floorplan now leaves a crossing of 60 um between the two macros of each row, at x of about 667 um, where the read registers' median lies (commit fb646e7), and the run was restarted from the floorplan.

With the crossing (all stages again at fb646e7), global routing had no overflow, and the stage ended with every figure of the routing gate met but setup:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second global route (W macros 4.8 um apart)
     - Fourth global route (60 um crossing)
   * - Setup before repair, slow (ns)
     - -5.447 (734 endpoints)
     - -2.311 (704 endpoints)
   * - Setup after the stage, slow (ns)
     - -4.806 after the first repair, stage stopped
     - -1.162 (TNS -64.7)
   * - Hold before repair, fast (ns)
     - -3.657
     - -0.649
   * - Hold after the stage: fast, slow, shift mode fast (ns)
     - stage stopped
     - +0.007, +0.161, +0.007
   * - Slew, capacitance, fanout violations at slow and fast
     - stage stopped
     - 0, 0, 0
   * - Overflow
     - none
     - none
   * - Utilization, cells
     -
     - 51.70%, 87,284
   * - Run time
     -
     - 1,271 s

.. image:: full4_global_route.png

The routing gate refused the route on setup, so detailed routing did not start. Of the remaining misses, 7 of the 10 worst paths run from the W row registers into the rotation's products (``u_coef_store.w_row1[33]`` into ``u_rotate.g_row[1].carry_q[12]``, -1.162 ns), and the rest start at ``u_core_reset.later_q[3]`` and ``u_table_ctrl.cmd_ack``. On the worst path the W row register's clock arrives at 4.87 ns, through the unit gate, the ``w_select`` gate, five levels of sg13g2_buf_4 and a cut buffer, while the rotation's product registers are clocked at 2.97 ns, so the launch is 1.9 ns late against the capture, and the product logic takes 4.9 ns on its own. The paths from ``u_core_reset.later_q[3]`` are recovery checks of the core reset's distribution. The clock stage balanced the trees on placement estimates, on which the ``w_select`` branch was on time. Next steps: balance the trees again on the global routes, where the branches that reach across the W rows come out late, and give the W row data a shorter path into the products (the Booth recoding a cycle earlier, or a register after the crossing, with the one cycle of latency left).

Not run: detailed routing, the ECO, fill, GDS and sign-off. The picture above is the flow's picture of the global-route stage (placement and power grid), reduced by scripts/png_palette.py.
