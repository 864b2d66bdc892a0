full-1: the enlarged core to global routing
===========================================

The full design was taken from synthesis through the clock trees into global routing on the enlarged core (2,293.44 x 1,530.90 um), with wire estimates fitted to extraction in every stage and the pass-through flops fixed at their edges. The stages ran with ``make final`` on 8 threads, with the flow and RTL of commit dad0b07. Detailed routing, fill, the GDS and the full sign-off run did not start before the session had to end, so this run closes no layout check.

.. image:: full1_cts.png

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
     - 81,513
     - 49.14%
     - -1.225
     - -124.4
     - -0.277 (ideal clocks)
     - 615 s
   * - Detailed placement and repair
     - 82,173
     - 49.38%
     - -1.202
     - -26.35
     - -0.274 (ideal clocks)
     - 734 s
   * - Clock trees and repair
     - 88,579
     - 53.67%
     - -0.813
     - -78.19
     - +0.050
     - 2,596 s

Synthesis gave 68,739 logic cells, 8,827 flops and 166 clock gates. Timing is at the slow corner with 5% OCV and estimated wires.

Global routing
--------------

The first global route had no overflow with the stage's layer adjustments (Metal2 0.5, Metal3 0.25, 0.1 above), after 382 rebuffer chain cells were taken out. On global-route wires setup started at -1.835 ns (1,477 endpoints) and ended at -1.046 ns (926 endpoints) after 1,304 buffers and 1,807 resized cells. Hold started at -0.350 ns (1,955 endpoints), and repair stopped with RSZ-0064 after 18 buffers. The antenna repair on the global routes found 154 violations and inserted 76 jumpers, then ran for over an hour in its diode rounds without finishing. The router warned of the tie net (``GRT-0281 Net _129430_ has a large fanout of 8732 terminals``), which is the most likely cause, but this was not confirmed. The stage was stopped there.

Rebuffer chains
---------------

The worst path after placement repair ran through a chain of 50 sg13g2_buf_1 cells named ``rebuffer*`` on a side path of a lane's level-two unit::

   0.82 ^ _230306_/X (sg13g2_xor2_1)
   1.02 ^ rebuffer33093/X (sg13g2_buf_1)
   ...
   6.86 ^ rebuffer32810/X (sg13g2_buf_1)
   7.29 v g_lane[1].u_lane.u_level_two.three_distance[3]$_SDFFCE_PP1P_/D
  -1.20   slack (VIOLATED)

Taking the 304 chain cells of the placed database out brought WNS from -1.20 ns to -0.46 ns. The clock stage had already run when this was found, so global_route.tcl takes chains of more than three out first (382 cells in this run). The same step belongs after the repairs of detailed placement and the clock stage, which is the next flow change.

Clock trees
-----------

From flow/clock.tcl's report at the slow corner, the core registers' clock arrives between 3.849 and 4.258 ns (mean 4.042 ns) and the register domain's between 4.012 and 4.281 ns (mean 4.053 ns), 11 ps apart. Every macro clock arrives 0.13 to 0.32 ns ahead of its read registers. Hold repair after the tree added 1,521 delay cells.

The builder was offered sg13g2_buf_4 for the leaves, but still built them of sg13g2_buf_16 (2,342 of the 2,485 clock buffers), so the tree draws as much power as before.

Checks on the clock-stage netlist
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - pass, four chains of 2,207, 2,207, 2,207 and 2,206 flops, one lockup latch
   * - ``make reset-xprop``
     - pass, every judged output known from core cycle 3
   * - ``make power-ratio`` (typical corner, estimated wires)
     - idle 17.55% and half load 59.63% of 38.32 mW, 97.89% of flops gated
   * - ``signoff run --early`` on the clock-stage database
     - PARTIAL, with lock, sdc (23 of 23), constrained (19 of 19) and exceptions (3 of 3) passing
   * - ``signoff run --only gatesim``
     - 12 of 12 runs pass on the synthesized netlist; the final netlist does not exist yet

In idle the clock tree takes 5.21 mW of 6.73 mW and the 181 ungated flops 1.10 mW. Half load lies about 51% of the way from idle to full load, so idle must come down to about 8% of full load before half load can meet 55%.

Found by reading the database
-----------------------------

One sg13g2_tiehi drives the RESET_B pins of all 8,401 flops without a reset (8,732 loads), because nothing in the flow splits tie nets. The electrical check will fail on its fanout. Splitting it with repair_tie_fanout gives one tie cell a load (8,745 cells, about 63,500 um2, -max_fanout was not honoured), which moves utilization by 1.8 points, so the core size and the floorplan check's growth factor must be set again with it.

What followed
-------------

Global placement splits the tie net now (8,745 tie cells, two pins a net at most), and the core grew to 2,340.00 x 1,561.14 um to keep the routed utilization at 54% with them. Global placement on that core (``make global_place`` at the next commit) gave 90,802 cells, 49.06% utilization and WNS -0.842 ns (TNS -85.7 ns) with ideal clocks, and the floorplan check passed with 55.48% projected. No later stage has run on it.

Not run
-------

Detailed routing, fill, GDS, the clock report on extracted wires, utilization of the routed design and the full sign-off run, on either core.
