route-trial: first clock trees and routing
==========================================

The trial-1 placement (core 2,131.20 x 1,421.28 um) was taken through the clock trees, global routing and detailed routing with the scripts that became flow/clock.tcl, flow/global_route.tcl and flow/detail_route.tcl, on 8 threads. The run was made from a scratch copy of the flow and is not repeatable from a commit, so its figures only guided the next run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - Clock trees and repair
     - 92,883
     - 62.30%
     - -0.170
     - -2.22
     - +0.051
   * - Global route and repair
     - 93,333
     - 62.49%
     - -0.431
     - -18.25
     - +0.030
   * - Detailed route, extracted
     - 93,379
     - 62.50%
     - +0.332
     - 0
     - -0.268

Setup and hold before detailed routing rest on estimated wires. The last row is timed on the router's wires, extracted with OpenRCX and the kit's rules (one nominal corner read into both timing corners).

Clock trees
-----------

The trees were built with leaf clusters of 8 (the kit's fanout limit), 200 um between buffers, the macros' clock pins off the tree while it was built and hung on their own taps afterwards, and buffers ahead of early unit gates. At the slow corner the core registers' clock arrived between 2.590 and 2.876 ns (mean 2.724 ns) and the register domain's between 2.731 and 2.887 ns (mean 2.747 ns), so the two means are 23 ps apart. Every macro clock came 0.20 to 0.32 ns ahead of its read registers.

The trees took 2,429 clock buffers, nearly all sg13g2_buf_16, with 0.110 mm2 between them, and hold repair added 1,104 delay cells.

Routing
-------

Global routing with layer adjustments of 0.65 on Metal2 and 0.5 on Metal3 overflowed by up to 40 tracks in the W channel and beside the lower W row, and got worse with every iteration. With 0.5 on Metal2, 0.25 on Metal3 and 0.1 above it routed with no overflow.

Detailed routing took 92 minutes. The first pass left 35,080 violations, the nineteenth none. Two rounds of antenna repair with a route after each left no antenna violation and no DRC violation::

   [INFO DRT-0199]   Number of violations = 35080.
   [INFO DRT-0199]   Number of violations = 962.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

Hold after extraction
---------------------

Hold was met on global-route estimates and missed by 0.268 ns once extracted. Every worst path ends at a data pin of the table-B R macro, whose hold time at the fast corner is 0.40 ns, and starts at a ``chan_prep`` register::

   1.00    1.05   clock uncertainty
   1.05 ^ u_coef_store.g_table[1].u_r.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.40    1.45   library hold time
          -1.18   data arrival time
          -0.27   slack (VIOLATED)

The register port's read data (``s_axi_rdata``) missed hold by 0.09 ns as well.

What followed
-------------

- The routed block came out at 62.5% utilization against the 54% target. The core was enlarged to 2,293.44 x 1,530.90 um, sized from this run's routed cell area, and the floorplan check now projects the routed utilization from the placed design.
- A scripted ECO stage (flow/eco.tcl) repairs hold and setup on the extracted wires of the routed database and routes the changed nets again, before fill.
- Wire estimates in the clock and global-route stages use layer values fitted to this run's extraction.

Not checked in this run: fill, GDS, the sign-off decks, power and both modes at sign-off.
