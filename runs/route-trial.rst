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
   * - Detailed route, sign-off timing
     - 93,379
     - 62.50%
     - -3.085
     - -588.5
     - -0.024

Setup and hold before detailed routing rest on estimated wires. The last row is the sign-off command's own extraction and timing of the routed database.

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

Read in the routing session right after extraction, hold missed by 0.268 ns at the data pins of the table-B R macro, whose hold time at the fast corner is 0.40 ns, and setup read +0.332 ns. A fresh session reading the same database and extraction gave setup -2.555 ns and hold -0.092 ns, and the sign-off command's own extraction gave hold -0.024 ns at 16 endpoints (register port to ``chan_prep`` staging copies) and -0.034 ns in shift mode. The routing session's figures are therefore not used, and the run table gives sign-off's.

What followed
-------------

- The routed block came out at 62.5% utilization against the 54% target. The core was enlarged to 2,293.44 x 1,530.90 um, sized from this run's routed cell area, and the floorplan check now projects the routed utilization from the placed design.
- A scripted ECO was tried on this run's routed database. It extracted the wires, repaired electrical limits, hold and setup on them (239 hold buffers, 2,192 resized cells), took the wires off the 6,882 nets that the changes touched or that start on extended points, and ran the global router over the whole block for guides. Three problems came up in turn. Repair on global-route parasitics stopped with RSZ-0074 on a net whose global route reached 1 of its 8 pins, so the repair used the extracted wires alone. The detailed router then stopped with DRT-1010 on wires that start on extended points (2,067 nets at macro and port pins). With those nets routed again too, its first pass left 838,435 violations, because it routed every net from the fresh guides over the existing wires. The ECO was left out of the flow, and hold and setup misses after routing stay open until an incremental route is made to work.
- Sign-off timing of this run's database (``signoff run --only parasitics,slack`` on a configuration pointed at it) found setup -3.085 ns at 1,385 of 18,904 endpoints and hold -0.024 ns at the fast corner.
- Wire estimates in the clock and global-route stages use layer values fitted to this run's extraction.

Layout checks
-------------

Fill was added to this run's database in a scratch session and the GDS streamed with flow/stream_gds.py, and ``signoff run --only layout,decks`` was pointed at the result. Placement, macros, routing, antenna, power, IR drop, LVS and DRC passed, with the macros as the kit's black boxes. DRC took 2,391 s on 6 cores and LVS 625 s. The grid check failed only because the scratch session did not connect the fill cells' supply pins, which flow/finish.tcl does.

Not checked in this run: both modes' timing after an ECO, gate-level simulation, equivalence and crossings.
