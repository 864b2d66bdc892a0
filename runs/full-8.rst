full-8: port registers trimmed on routed parasitics
===================================================

full-8 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads in a clone whose ``build/`` held synthesis, the floorplan, the power grid, both placement stages and the clock stage copied from full-7b's build (02d40cb). Their content stamps equal those of the commits that ran here, since the flow changed from the global-route stage on, so ``make`` started at global routing. Global and detailed routing ran at commit 7f0e875. The clone was moved on while detailed routing ran, so the ECO, the final stage and sign-off ran at commit 8e8d766, whose global-route inputs differ from 7f0e875's in flow/clock_trim.tcl and flow/global_route.tcl (the changes listed under "Commits" below).

What changed
------------

full-7's clock stage placed the port registers on placement estimates, and on its global route the read-back registers of ``u_coef_store`` read +0.548 ns from the core clock's mean, against sign-off's 0.5 ns. The estimate misses that subtree by 0.3 to 0.4 ns on both full-6 and full-7 (runs/full-7.rst). The correction is now made on routed parasitics (flow/clock_trim.tcl, specification, Port registers):

- In the global-route stage, after the first route, each buffer driving register clock pins over 150 ps at the slow corner becomes sg13g2_buf_16, and the delay cells above the worst port register are swapped among sg13g2_buf_2 and the three sg13g2_dlygate4sd cells until every port register is within 0.3 ns of its clock's mean (0.4 ns on a port path in shift only).
- In the ECO the same trim runs on the extracted wires, with a target of 0.4 ns, and the functional constraints are read again after a kept swap, because the port delays' reference register can move with it.
- The ECO gives a clock leaf whose loads sit far from their sg13g2_buf_16 a buffer at the loads' centre instead of a twin (flow/eco_clock.tcl).
- The routing gate judges overflow as the total of the router's final congestion report after layer assignment, and the stage writes the count of the edges in the router's congestion report file beside it.

Overflow
--------

full-7b's global route was refused on two gcells one horizontal track over, both at x 1,318 um (y 1,426 um at the W channel's mouth and y 144 um near the south edge). Sessions on that database (trial scripts, 8 threads, not committed) routed it again from scratch:

.. list-table::
   :header-rows: 1

   * - Layer adjustments (Metal3, Metal5)
     - Edges in the congestion report file
     - Final congestion report, all layers
   * - 0.15, 0.15 (the stage's)
     - 2 (capacity 22 and 24, one track over each)
     - 0 overflow
   * - 0.15, 0.10
     - the same 2, same capacities
     - not printed (run without ``-verbose``)
   * - 0, 0
     - the same 2, same capacities
     - 0 overflow

The file's two edges keep their capacities whatever the two horizontal layers give, so they come from the router's two-dimensional grid and not from the layers' tracks, while the router's final report, after layer assignment, has no overflow on any layer. The stage now takes that report, read from each route's log (``-verbose``), as its overflow figure.

Port trim, trials
-----------------

On a complete route of full-7b's final global-route database (the first trial above, parasitics merged as the stage merges them), the trim read ``u_coef_store.bist_rdata[35]`` at +0.764 ns and swapped three delay cells in 28 s: ``clock_delay_1438800`` below the read-back gate from sg13g2_dlygate4sd3_1 to sg13g2_buf_2 (-0.553 ns below it), then a sg13g2_dlygate4sd1_1 to sg13g2_buf_2 above ``u_coef_store.bist_rdata[38]`` (-0.164 ns) and a sg13g2_dlygate4sd1_1 to sg13g2_dlygate4sd2_1 above the early ``u_coef_store.bist_read_q[0]`` (+0.080 ns), leaving the worst port register at -0.232 ns, the same after the incremental route and a new read of the parasitics. Setup read +0.023 ns there and hold -0.009 ns before any hold repair.

The ECO's trim was tried on full-6's routed database (detailed routing of c4d22c2) with the ECO of commit 7f0e875 on 6 threads (the thread count changed in a scratch clone), and the clock group of sign-off (``signoff run --only corners,parasitics,slack,clocks,electrical``) was run on its final database:

.. list-table::
   :header-rows: 1

   * - Core clock, slow corner
     - full-6 sign-off (7023930)
     - full-6's routing with the ECO trim (trial)
   * - Port skew, functional mode
     - 0.524 ns (``u_coef_store.bist_rdata[23]``)
     - 0.323 ns (``u_ingress.in_slot[1]``)
   * - Port skew, shift
     - 0.630 ns (``u_chan_prep.drain[0]``)
     - 0.421 ns (``u_coef_store.w_valid``)
   * - Clock slew at register clock pins, typical
     - 91.6 ps
     - 91.6 ps
   * - Setup, functional mode
     - +0.0098 ns
     - -0.350 ns (``bist_en`` to table A's W0 macro ``A_MEN``, 5 endpoints)

The trim swapped three delay cells there (-0.481, -0.298 and -0.494 ns below them) and tried every cell above ``u_ingress.in_slot[1]`` in a fourth pass without a gain. Every clocks item passed. The setup miss came from that ECO timing its repairs against the port delays' reference register chosen before the trim, which a swap had moved: its hold repair put a sg13g2_dlygate4sd3_1 on the ``bist_en`` path (review case DR-35). The ECO now reads the constraints again after a kept swap, and its target is 0.4 ns, which would have stopped after the third swap. Routing that ECO took its second route after the antenna repair 21 iterations to clear one Metal2 short between two clock nets whose cells the trim had tried.

Global routing (7f0e875)
------------------------

.. code-block:: text

   clock leaf clock_port_2438683: 0.524 ns, left to the ECO
   clock leaf clknet_3_0_0_g_lane\[1\].u_lane.u_third_children.slice_clk: 0.150 ns, sg13g2_buf_4 to sg13g2_buf_16
   port trim pass 1: 871 port registers, worst u_coef_store.bist_rdata\[35\]$_DFF_P_ +0.437 ns (limit 0.5 ns)
   port trim: clock_delay_1438800 sg13g2_dlygate4sd3_1 to sg13g2_buf_2, -0.507 ns below it
   port trim pass 2: 871 port registers, worst u_coef_store.bist_read_q\[0\]$_DFF_P_ -0.280 ns (limit 0.5 ns)
   last repairs, pass 1: setup -0.066 ns, hold 0.075 ns
   last repairs, pass 2: setup 0.022 ns, hold 0.075 ns
   setup_wns_slow_ns    0.022
   hold_wns_fast_ns     0.075
   shift_hold_fast_ns   0.075
   overflow_tracks      0
   overflow_2d_edges    0
   port_offset_ns       +0.345  (u_coef_store.bist_rdata[38])
   slew, capacitance, fanout (both corners)  0
   utilization_pct      52.94
   runtime_s            1277  (the stage; 1,439 s with make's picture)

The routing gate passed. ``clock_port_2438683``, a sg13g2_buf_16 of a port subtree, drives six ``u_coef_store`` registers 542 um away, which the leaf sizing can't mend; the ECO gave them a buffer at their centre.

Detailed routing (7f0e875)
--------------------------

The router went from 31,007 violations after its first pass to none, and three antenna rounds followed (77, 6 and 1 violations, each repaired and routed again). The stage took 4,582 s and read setup -0.121 ns (TNS -0.573 ns) and hold -0.001 ns on its extraction, with no router violation and 52.96% utilization.

ECO and sign-off (8e8d766)
--------------------------

The ECO opened the routed database at setup -0.121 ns and hold -0.001 ns on the routing stage's extraction. It gave the six registers below ``clock_port_2438683`` (0.294 ns at the slow corner there) a buffer at their centre, read the worst port register at +0.325 ns (``u_coef_store.bist_rdata[38]``), within its 0.4 ns target, so the trim swapped nothing, and ended its session at setup +0.101 ns and hold +0.052 ns in both modes with 92 cells new or resized and 306 nets routed again. On its own extraction setup read -0.106 ns (TNS -0.126 ns), on two endpoints in lane 1 (``g_lane[1].u_lane.u_third_children.rounded[2][13]`` and ``[1][13]``, from ``far_table``), hold +0.051 ns, with no router violation, 52.99% utilization and no slew, capacitance or fanout violation.

Sign-off at 8e8d766 gave SIGNOFF FAIL with 27 checks passed and two failed:

- slack: setup -0.106 ns at the slow corner in the functional mode, on the two lane-1 endpoints above (TNS -0.126 ns); hold +0.050 ns at the fast corner, every other item met.
- clocks: every measured item passed, and the check failed only because the pending row for clocks had nothing left under it ("nothing fails under the pending row mimo_det:clocks: remove the row"). The core clock's port registers were within 0.333 ns of the mean at the slow corner in the functional mode (``u_coef_store.bist_rdata[38]``, 0 of 509 over 0.5 ns) and within 0.454 ns in shift (``u_coef_store.w_read_q[0]``, 0 of 667 over 0.6 ns), against 0.524 and 0.630 ns on full-6. The register clock stayed within 0.172 ns, and the clock slew at register and macro clock pins was 91.4 ps at the typical corner.

Every other sign-off check passed, DRC, LVS, IR drop (0.147%), power (35.67 mW on the workload), the gate-level bench, equivalence and the electrical limits among them. Of the own checks, utilization (52.99%), views, topmetal2, scan-shift, reset-xprop and power-ratio passed: idle 7.20% and half load 54.84% of 29.21 mW, against 15% and 55%, with 99.42% of the flops gated. clock-report failed on 6 clock-network pins over 150 ps at the typical corner, none a register or macro clock pin: the input of the buffer that the ECO had put at the six far registers' centre (181 ps, the end of the 542 um wire), a delay cell on ``core_clk_tap_5``'s net (166 ps), the clock pins of two chan_prep output gates (156 and 155 ps) and of ``u_coef_store``'s unit gate (154 ps) and an antenna diode on a clock net (154 ps). full-6 had 35 there.

.. image:: full8_first_eco_final.png
   :alt: full-8, final database after one ECO round

The picture is the flow's picture of full-8's final database (one ECO round, 8e8d766), reduced by scripts/png_palette.py. Report excerpts of full-8, full-8b and full-9 are in full8_full9_excerpts.txt.

full-8b: the ECO in rounds (30480cb)
------------------------------------

The setup miss had no cause in the trim: its two endpoints sit behind sg13g2_a221oi_1 gates that drive two and three loads at 0.33 to 0.53 ns of slew, and the kit has no stronger a221oi. The ECO now runs again on its own extraction while setup or hold misses, three rounds at most, the later ones with 0.2 ns of setup margin and buffers allowed on the worst endpoints, and it puts the far leaf's buffer halfway (commit 30480cb). Trials on full-8's ECO database, with sizing alone and the 0.1 ns margin, had read -0.013 ns after a second round and -0.073 ns after a third with 0.2 ns. ``make signoff SIGNOFF_ARGS=--record`` was run again in the same clone at 30480cb, and the content stamps rebuilt the ECO, the final stage and sign-off:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup in the session (ns)
     - Cells new or resized
     - Nets routed again
     - Setup extracted (ns)
     - Hold extracted (ns)
   * - 1
     - +0.101
     - 92
     - 306
     - -0.107
     - +0.051
   * - 2
     - +0.201
     - 82
     - 356
     - -0.032
     - +0.051
   * - 3
     - +0.189
     - 10
     - 89
     - +0.096
     - +0.051

Each round ended without a router violation. The stage took 2,856 s and ended at 53.00% utilization.

The first sign-off of full-8b still had the clocks row in signoff/pending and was stopped during DRC, after its clocks check had again failed only on that row. The row was taken out (3e3d870), and ``make signoff SIGNOFF_ARGS=--record`` was run once more in the same clone, which rebuilt nothing and ran sign-off and the own checks:

.. code-block:: text

   SIGNOFF PASS mimo_det: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.096298 hold_slack_ns=0.050645 power_mw=35.674
   port_skew/func/slow  core_clk 0.32766 ns (at most 0.5), u_coef_store.bist_rdata[38]
   port_skew/shift/slow core_clk 0.35581 ns (at most 0.6), u_coef_store.r_read[0]
   slew/typ             110.08 ps (at most 150), u_coef_store.r_read[0]
   own checks: utilization 53.00% PASS, clock-report FAIL (5 pins over 150 ps,
     worst 166 ps at clock_delay_16938957/A, no register or macro clock pin),
     views, topmetal2, scan-shift, reset-xprop PASS, power-ratio PASS
     (idle 7.20%, half load 54.84% of 29.22 mW, 99.42% of flops gated)

Setup read +1.600 ns at the typical corner and +2.180 ns at the fast corner, hold +0.051 ns at the fast corner in both modes, IR drop 0.147% (1.76 mV) and power 35.67 mW on the workload. The figures are in runs/signoff.csv. The six registers of the far leaf read 110 ps of clock slew at the typical corner behind their buffer halfway to them (the worst register clock pin of the run), and the buffer's input left the clock report's list.

.. image:: full8_final.png
   :alt: full-8b, final database

The picture is the flow's picture of full-8b's final database (flow/picture.tcl), reduced by scripts/png_palette.py.

Not run
-------

full-8b's stages were built at three commits in one clone, so it is not a clean release run, and ``signoff run --release`` was not run on it. full-9, a ``make signoff`` in a clone with an empty ``build/`` started at 8e8d766, reproduced full-8's figures through global routing (detailed placement +0.265 ns, clock stage +0.008 ns, global route +0.022 ns with the worst port register at +0.345 ns). Its clone was moved to 3e3d870 before its ECO; its ``make`` was stopped by mistake during the ECO and started again, which rebuilt the ECO from detailed routing. It gave SIGNOFF PASS with full-8b's figures, and ``--release`` on its build SIGNOFF PASS (runs/full-9.rst).
