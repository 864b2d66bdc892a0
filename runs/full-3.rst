full-3: the first pass from an empty build, with the ECO
=========================================================

The full design was built from an empty ``build/`` in a fresh clone of the repository, with ``make signoff SIGNOFF_ARGS=--record`` on 8 threads. The RTL is that of commit 92ffad3 (RTL freeze), synthesized with the ``&nf`` ABC script. The clone started at commit 567e025 and was moved forward while the run went on, each time before the first stage whose inputs the new commit changed:

- bae2f76 (clock-net splitting, delay buffers of sg13g2_buf_8) before the clock stage;
- 2319df5 (rebuffer chains taken out at global routing) after the first global routing stopped at the routing stage's floor (see Global routing);
- 62b9e3a, then db3d7a3 (the ECO's steps) after the first ECO stopped with EST-0104 (see ECO).

At db3d7a3 every stage's content stamp equals the one it ran with (checked stage by stage with the stamp's own hash), so the results are those of a build of db3d7a3 from an empty ``build/``. The clock stage's log was overwritten by a start of that stage that was stopped at once, when a commit had made its stamp stale for a moment; its figures and reports are those of the completed stage.

.. image:: full3_routed.png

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
   * - Synthesis (``&nf``)
     - 57,420 logic cells, 8,827 flops, 166 clock gates
     - 
     - 
     - 
     - 
     - 76 s
   * - Floorplan, scan replacement
     - 57,420
     - 42.08%
     - -13.540 (no repair yet)
     - -5,041
     - -0.443 (ideal clocks)
     - 7 s
   * - Global placement
     - 80,048
     - 47.56%
     - -1.626
     - -81.89
     - -0.273 (ideal clocks)
     - 622 s
   * - Detailed placement and repair
     - 80,313
     - 47.69%
     - -0.664
     - -22.72
     - -0.274 (ideal clocks)
     - 506 s
   * - Clock trees and repair
     - 87,068
     - 51.98%
     - -0.927
     - -46.47
     - +0.050
     - 3,028 s
   * - Global routing and repair (first, stopped)
     - 88,901
     - 52.75%
     - -2.009
     - -412.4
     - +0.089
     - 1,303 s
   * - Global routing and repair
     - 88,757
     - 52.90%
     - -1.257
     - -178.2
     - +0.078
     - 1,931 s
   * - Detailed routing, antenna rounds, extraction
     - 88,797
     - 52.91%
     - -1.235
     - -110.7
     - -0.076
     - 3,973 s

Timing is at the slow corner with 5% OCV. Up to the clock stage the wires are estimated from placement, at global routing from the global routes, and after detailed routing they are extracted. Against full-2, ``&nf`` gave 11,000 fewer cells after the clock trees (87,068 against 97,825) and a third less TNS there (-46.5 against -69.3 ns).

Clock trees
-----------

The builder's root buffer drove more than 8 first-level buffers on 15 gated nets, which 40 buffers now split into groups of 8, and its 203 delay buffers became sg13g2_buf_8. The ungated registers' delay chain lost 3 links, and 12 buffers went ahead of early unit gates. At the slow corner, on the placement estimates of the stage, the core registers' clock arrives between 3.866 and 4.617 ns (mean 4.190 ns) and the register domain's between 4.198 and 4.621 ns (mean 4.241 ns), 51 ps apart (fast corner: means 1.854 and 1.837 ns). Every macro clock arrives 0.05 to 0.33 ns ahead of its read registers. Setup repair after the tree took out 616 rebuffer cells in chains.

Global routing
--------------

Global routing had no overflow. The first global routing stage started repair at -2.086 ns (1,318 endpoints), reached -1.148 ns, and ended at -2.009 ns after hold repair (1,434 delay cells). The worst path then ran through a chain of 48 sg13g2_buf_1 rebuffer cells (6.4 ns) that setup repair had strung on a side branch of ``g_lane[1].u_lane.u_level_two.list_real[4]``. The routing stage refused to start below its floor of -1.5 ns, and the chains are now taken out after setup repair at global routing, as in the clock stage, followed by a setup repair that only sizes. The second stage took out 57 chain cells and ended at -1.257 ns (TNS -178.2 ns, 293 endpoints before hold repair, against 1,212 in the first stage). The worst endpoints are the narrowing unit's ``u_chan_prep.u_narrow.twice_q`` and lane 0's ``u_llr.magnitude``.

Detailed routing
----------------

Detailed routing reached no violation in twelve iterations (34,418, 12,708, 11,519, 490, 33, 9, 7, 4, 2, 2, 2, 0). Two rounds of antenna diodes followed (30 nets and 39 diodes, then 1 net and 1 diode), each routed to no violation, and the checker then found none. Wire length is 4.99 m: 1.33 m on Metal2, 2.17 m on Metal3, 0.76 m on Metal4 and 0.73 m on Metal5. The stage took 66 minutes. On the flow's own extraction, setup misses by up to 1.235 ns (TNS -110.7 ns) and hold by 0.076 ns. The 200 worst setup endpoints of the stage report fall into these groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Of the 200 worst
     - Worst (ns)
   * - ``u_chan_prep.u_narrow.twice_q``
     - 18
     - -1.24
   * - ``u_chan_prep.u_mac`` sum, carry and accumulator
     - 49
     - -0.88
   * - ``g_lane[*].u_lane.u_cancel``
     - 10
     - -0.87
   * - ``g_lane[*].u_llr.magnitude``
     - 30
     - -0.76
   * - ``g_lane[*].u_lane.far_table``, ``near_table``
     - 66
     - -0.71
   * - ``bist_rdata`` outputs
     - 14
     - -0.46

Against full-2 at the same point (-1.287 ns, TNS -127.6 ns), the ``bist_rdata`` outputs moved from -1.29 to -0.46 ns, and the narrowing unit of channel preparation is now the worst path.

ECO
---

The timing ECO ran three times on this run's routed database and did not finish:

1. Stopped with EST-0104 (inconsistent parasitics state) at its first repair. The clock edits change the database directly, and the resizer takes them into its parasitics only once it has run in the session; on full-2's database an insert_buffer had run before them. The electrical repair now runs first.
2. Read setup -1.235 ns (TNS -110.7 ns) and hold -0.076 ns, inserted 10 buffers in the electrical repair, twinned or resized 4 clock leaves whose register pins were over 150 ps, took 2 links out of the register tree's delay chain (it was 207 ps after the core tree at the slow corner, 65 ps fast), strengthened 79 drivers (73 sg13g2_buf_16 inserted, 6 buffers resized), and after the repairs read setup -1.012 ns (TNS -64.4 ns) and hold +0.050 ns, with 5 hold buffers for the shift mode (-0.060 ns before). 236 cells were new or resized and 1,344 nets were routed again. The router came down to 2 violations by its ninth iteration and kept them through all 64: two Metal4 shorts of net ``_085738_`` (a ``sg13g2_mux2_1`` into ``u_coef_store.w_row1[26]``) with VDD and with the obstruction of ``u_coef_store.g_table[1].u_w1.u_macro``, 0.065 um into the macro's top edge.
3. The same, with up to two more attempts that take the failing nets' wires off and route them from new global routes. The first attempt ended after 64 iterations with that net still short against the same macro edge (4 violations, 3.7 um and 24 um from the first spot), and the run was stopped during the second.

The final stage and the sign-off therefore ran on the routing stage's database with ``make signoff ECO=0``. The ECO stayed open here. Its guide did not cross the macro, as was first thought. The router had put a via on the Metal5 track just above the macro's edge, whose Metal4 pad reaches the macro's supply stripes (see full-3-eco).

Sign-off
--------

``make signoff ECO=0 SIGNOFF_ARGS=--record`` ran at commit 9c38169, the first stages built from an empty ``build/`` as above, with ``signoff run -j 8`` and the own checks beside it. Fill, DEF, netlist, GDS and SPEF took 73 s, and the command about 44 minutes, of which DRC 2,482 s. Its verdict was SIGNOFF OPEN (not signed off): 26 checks pass, slack, clocks and electrical fail under their rows of signoff/pending, and 15 figures went to runs/signoff.csv (worst setup -1.259 ns, worst hold -0.074 ns, 44.41 mW in the command's own power run).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, mutants, sdc, constrained, exceptions
     - pass (bench 16 of 16; mutants with the same three survivors as full-2)
   * - equiv, gatesim, crossings, rtl
     - pass on the routed netlist (rtl: 29,061 compare points, 6 of them on 20,000 random cycles, not a full proof)
   * - placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics
     - pass
   * - drc
     - pass (3 of 3 items, 2,482 s)
   * - slack
     - open: setup -1.259 ns inside the core (225 of 18,906 endpoints, TNS -95.6 ns, from ``u_chan_prep.form_c[1]`` into ``u_chan_prep.u_narrow.twice_q[9]``) and -0.755 ns at the ``bist_rdata`` outputs (40 of 313 endpoints, -12.3 ns in all); hold -0.046 ns at SRAM data pins at the fast corner (6 endpoints); in shift mode hold -0.074 ns from ``rst_n`` (7 endpoints) and removal -0.000125 ns from ``axi_aresetn`` at the fast corner
   * - clocks
     - open: 17 of 8,828 register clock pins over 150 ps at the typical corner (211.16 ps at ``u_coef_store.w_row1[16]``)
   * - electrical
     - open: 13 pins over the slew limit at the slow corner (up to 2.736 ns), 36 over the capacitance limit (up to 348.7 fF); an SRAM ``A_DOUT`` pin at 78.4 fF against 64 fF at the typical corner. Fanout passes: no clock net drives more than 8 loads

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``make utilization``
     - pass, 52.91% (88,797 standard cells 1,463,049 um2, macros 469,761 um2, core 3,653,068 um2; 154,669 fill cells left out)
   * - ``make scan-shift``
     - pass
   * - ``make reset-xprop``
     - pass
   * - ``make clock-report``
     - miss: register tree mean 205 ps after the core tree's at the slow corner (61 ps fast, 90 ps typical), 55 clock-network pins over 150 ps at the typical corner, 17 of them register pins
   * - ``make power-ratio``
     - miss: idle 16.50%, half load 58.60% of 36.49 mW, 97.89% of flops gated

The power report by cell group (typical corner, extracted wires, pass-through traced out)::

   run      tree_mw  gates_mw  flops_mw ungated_mw  logic_mw  total_mw
   idle       4.427     0.068     0.016      1.078     0.431     6.020
   half       9.753     0.227     5.132      1.137     5.133    21.382
   full      15.078     0.379    10.134      1.200     9.696    36.488

Against full-2 the clock tree lost 1.1 mW at idle and 1.2 mW at full load, mostly in the delay buffers, and the total at full load fell from 39.46 to 36.49 mW with the ``&nf`` netlist. At idle the 247 sg13g2_buf_8 delay buffers still take 1.96 mW and the upper tree's 2,178 sg13g2_buf_16 1.90 mW.

Compared with full-2's sign-off, fanout now passes, the ``bist_rdata`` miss fell from -1.597 to -0.755 ns, shift-mode removal from -0.103 ns to -0.000125 ns and shift hold from -0.106 to -0.074 ns, while the worst core path (-1.259 against -0.875 ns) and the clock slew pins (17 against 4) are worse. None of these had the ECO, which on full-2's database took setup from -1.287 to -0.741 ns and left every register clock pin under 150 ps.

What was not run
----------------

The timing ECO did not finish (see ECO). The stricter antenna deck of the kit was not run on the GDS.
