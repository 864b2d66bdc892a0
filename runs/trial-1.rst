trial-1: first placement of the full design
============================================

The first full-size netlist (two lanes, all six macros, scan flops swapped in) was placed on the designed floorplan and repaired at the slow corner. It was run with ``make flow`` at commit ff6f6cc on 8 threads.

.. image:: trial_placement.png

Size
----

Synthesis gave 68,602 logic cells, 8,827 flops and 166 clock gates (72,215 ABC buffers, removed before placement). After placement and repair the block holds 78,321 cells in 1.210 mm2 of standard-cell area. The plan had estimated 32,000 cells. Each lane is about 16,400 cells of logic, because the kit has no full-adder cell and the level units keep two children of every parent ready. ``LANES`` therefore stays at 2, the fewest that the throughput allows.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Run time
   * - Global placement
     - 78,249
     - 55.41%
     - -0.446
     - -9.43
     - 346 s
   * - Detailed placement and repair
     - 78,321
     - 55.44%
     - -0.079
     - -0.551
     - 54 s

The worst endpoints after repair, from ``setup_endpoints.txt``::

   u_chan_prep.u_narrow.twice_q[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.10    6.18   -0.08 (VIOLATED)
   u_chan_prep.u_narrow.twice_q[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)     6.13    6.20   -0.07 (VIOLATED)
   g_lane[1].u_lane.u_cancel.centre_real[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.10    6.11   -0.01 (VIOLATED)
   g_lane[1].u_llr.magnitude[0][18]$_SDFF_PP1_/D (sg13g2_sdfrbpq_1)  6.07    6.08   -0.01 (VIOLATED)

The worst path runs from the channel-preparation accumulator through the normalizing shift (43 cells). The merge loop of the lanes comes next at +0.01 ns and the rotation at +0.44 ns. All are within the 5% of the period that this step aimed at, so no RTL change followed. An earlier placement of a previous RTL had the normalizing step in one cycle at -2.34 ns and the LLR scaling at -1.0 ns, which led to the extra pipeline stage in ``chan_prep`` and the split multiply in ``llr_unit``.

Checks
------

``make ci-early`` on this database gave SIGNOFF PARTIAL with lock, exceptions (3 of 3), constrained (19 of 19) and sdc (23 of 23) passing. The floorplan check passed: core 2,131.2 x 1,421.3 um (ratio 1.499), utilization 55.41% at global placement, all six macros in their rows and orientations, and four chains of 2,206 or 2,207 flops with one lockup latch.

Power estimate
--------------

``scripts/power_ratio.tcl`` read the placed database with zero-delay gate activity of the three bench runs over the symbol window, at the typical corner with wires estimated from placement and no clock tree. These are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock (mW)
     - Sequential (mW)
     - Combinational (mW)
     - Total (mW)
   * - idle
     - 0.070
     - 1.141
     - 0.009
     - 1.220
   * - half
     - 0.594
     - 7.319
     - 3.427
     - 11.340
   * - full
     - 1.112
     - 12.980
     - 6.747
     - 20.839

Idle is 5.85% and half load 54.42% of full load, and 8,453 of 8,635 detector flops (97.9%) are behind gates. The pass-through trace found 863 cells. Without that exclusion idle would read 19.6%. Half load has 0.6 points of margin, and every 0.27 mW that all runs share costs about one point, so the clock tree will likely push it over. Most of the idle power is the 182 ungated flops.

Not checked here: hold (repaired after the clock tree), clock trees, routing and extracted parasitics.

The recorder behind these figures took its times from a real-valued clock that Verilator truncated to whole nanoseconds, so the replayed core clock alternated between 6 and 7 ns periods. The committed activity flow keeps time in picoseconds, and its figures on the route trial and on full-1 supersede these.
