full-6: the closure run on the resized outline
==============================================

One ``make`` in a fresh clone of the repository with ``build/`` linked to an empty cache folder, on 8 threads. Synthesis, the floorplan, the power grid and both placement stages were built at commit e1034b1. The clock stage and global routing followed at the commits named below: where a fix went in, the clone was moved to the new commit and ``make`` was run again there, and the content stamps rebuilt only the stages whose inputs had changed. Beside it ran full-6a, the same flow on the outline of full-3 to full-5 (branch outline-full3, placement at b5a8f15), as a fallback in case the smaller outline did not route.

Outline
-------

full-5's trial database came out at 51.64% utilization, under the 52 to 56% band of ``make utilization``: the pipeline stages added for closure and the clock trees built by script made the block smaller than the clock stage of full-1 from which the outline had been sized. The outline was sized again from the trial's routed figures (1.417 mm2 of standard cells and 0.470 mm2 of macros at 54%, with 2% for repair): the core is 2,310.72 x 1,542.24 um inside a die of 2,330.88 x 1,564.92 um, where the trial's cells would sit at 52.94% (specification, Floorplan). The floorplan check now projects the routed utilization from global placement with the trial's growth of 7.59% (it was 17.75% from the first trial route).

Placement (e1034b1)
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - full-6 (new outline)
     - full-6a (outline of full-5)
   * - Synthesis
     - 59,370 logic cells, 9,644 flops, 175 clock gates
     - same
   * - Global placement: utilization, WNS, TNS
     - 50.13%, -0.346 ns, -9.77 ns (741 s)
     - 48.91%, -0.119 ns, -0.27 ns (1,116 s)
   * - Detailed placement with 0.3 ns margin: WNS, TNS
     - +0.265 ns, 0 (98 s)
     - +0.292 ns, 0 (62 s)
   * - Floorplan check
     - passes, projected routed utilization 52.93%
     - passes

full-6a's placement repeats full-5's figures exactly. The smaller outline costs 27 ps at detailed placement, which misses the 0.3 ns aim by 35 ps.

Clock stage
-----------

Sign-off of full-5's trial found the core clock's registers at input and output ports up to 0.542 ns from their mean arrival against 0.5 ns: chan_prep's command registers (``pending``, ``running``, ``step``, ``word``) sit at the bottom of their unit gate's register subtree, six buffers deep. The clock stage now moves every port register more than 0.25 ns late up its own subtree, never above its gate, onto a leaf buffer of its own (flow/clock_ports.tcl, commit 1774029). On full-6a's clock stage (efb12c6) one pass moved 34 registers and left ``u_chan_prep.word[1]`` at +0.394 ns, because the net that took them became slower for the rest of the subtree. The move now repeats, three passes at most (7cf85ea).

.. list-table::
   :header-rows: 1

   * - Figure, estimated wires
     - full-6 (7cf85ea)
     - full-6a (efb12c6)
   * - Setup, slow (ns)
     - +0.003
     - +0.012
   * - Hold, fast (ns)
     - +0.044
     - +0.050
   * - Worst port register against the core clock's mean, slow
     - +0.244 ns (``u_coef_store.bist_rdata[23]``), one pass
     - +0.394 ns, one pass of the earlier script
   * - Utilization
     - 52.30%
     - 51.02%
   * - Run time
     - 491 s
     - 458 s

Parasitics on the global routes
-------------------------------

full-5's trial gave one database with both global routes and an extraction, so the global-route estimate could be compared with sign-off's wires net by net and endpoint by endpoint (scripts/parasitics_dump.tcl and scripts/parasitics_compare.py, output in full6_parasitics.txt). Within a gcell the global route has no wire, and the estimate from the gcell centres read short nets high: 1.9 times the extracted capacitance on the 52,376 signal nets under 5 fF and 1.2 times from 5 to 20 fF, against 1.0 above 50 fF. The placement estimate, with the layer values fitted to an earlier extraction, came within 3% on nets under 50 fF but read nets over 100 fF at 0.61 times.

.. code-block:: text

   setup slack, estimate minus extracted, 21,333 endpoints
   global route         mean -0.136  median -0.060  sd 0.179 ns; worst -0.310 against -0.060 ns
   placement            mean -0.001  median +0.000  sd 0.107 ns; worst -0.490 against -0.060 ns
   merged               mean -0.024  median -0.010  sd 0.109 ns; worst -0.230 against -0.060 ns

The global-route stage therefore times each net of 20 fF and more (at nominal capacitance) on its global route and each shorter net on the placement estimate, by merging the two estimates' SPEF files (flow/merge_spef.py, commit 1774029). Every repair of the stage and the routing gate's figures use the merged parasitics.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup, slow (ns)
     - Hold, fast, both modes (ns)
     - Overflow
     - Run time
   * - full-6a at efb12c6 (merged parasitics, first version)
     - -0.054 (TNS -0.05)
     - -0.020
     - 3 gcells, one horizontal track each
     - 1,573 s
   * - full-6 and full-6a at 390fd74 (capacity kept free at the W channel's mouth)
     - stopped
     - stopped
     - the first route stayed in its congestion iterations for over 15 minutes
     -
   * - full-6a at e094b80
     - +0.006 (TNS 0)
     - +0.009
     - 1 gcell, one horizontal track (x 1,159 um, y 158 um, between the R macros)
     - 1,325 s
   * - **full-6 at c4d22c2**
     - **-0.036** (TNS -0.04, one endpoint)
     - **+0.077**
     - **none**
     - **906 s**

On full-6a's first global route the stage's repairs ended at setup +0.001 ns and hold +0.010 ns, and the incremental route after hold repair and the antenna diodes moved them to -0.054 and -0.020 ns. Its three overflowed gcells sat at and just east of the W channel's mouth (x 1,310 to 1,548 um), each one horizontal track over, as on full-5. The stage now puts the antenna diodes in before hold repair and ends with a last repair on what the final incremental route leaves, twice at most: sizing for setup and hold buffers with 0.03 ns of margin (390fd74). Keeping 40% of Metal3 and Metal5 free at the mouth for the first route kept the router in its congestion iterations, because the channel's horizontal wires all leave through the mouth, so both runs were stopped and Metal3's adjustment went from 0.2 to 0.15 instead (c4d22c2).

On full-6 at c4d22c2 the setup repair reached -0.024 ns before hold repair, hold repair with 0.1 ns margin left +0.100 ns, and the last repair found setup -0.036 ns at the enable of ``u_chan_prep.u_unit_gate`` and hold +0.077 ns, where sizing found nothing better. Slew, capacitance and fanout were clean at both corners and utilization was 52.86%. The routing gate passed, and detailed routing started. full-6a stopped at the gate on its one overflowed gcell and was not taken further.

.. code-block:: text

   routing gate passed on build/mimo_det/global_route/figures.txt (path shortened)

Detailed routing (c4d22c2)
--------------------------

The router reached 0 violations in its eighth iteration (31,476 after the first), and two antenna rounds followed, the first for 6 pins, each ending at 0. The stage read the extracted wires at sign-off's capacitance scale:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route, merged parasitics
     - Detailed route, extracted
   * - Setup, slow (ns)
     - -0.036 (1 endpoint)
     - -0.157 (TNS -0.74, 15 endpoints, lanes' third and fourth levels)
   * - Hold, fast (ns)
     - +0.077
     - -0.127 (the ECO's hold repair found 8 endpoints below 0, the worst a scan input in ``u_axil_regs``)
   * - Router violations
     -
     - 0
   * - Utilization
     - 52.86%
     - 52.88%
   * - Run time
     - 906 s
     - 4,217 s

Setup came out 0.12 ns worse extracted than on the merged parasitics at the worst endpoint, against 0.004 ns better on full-5's trial, where the merge was calibrated.

ECO
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - ECO at c4d22c2 (first)
     - ECO at 1f8e70a (second)
   * - Setup, slow (ns)
     - -0.157 (TNS -0.74)
     - -0.047 (TNS -0.08)
     - +0.010 (TNS 0)
   * - Hold, fast (ns)
     - -0.127
     - +0.064
     - +0.064
   * - Hold in shift mode, fast (ns)
     - +0.064
     - +0.064
     - +0.064
   * - Slew, capacitance, fanout violations
     -
     - 0, 0, 0
     - 0, 0, 0
   * - Cells new or resized, nets rerouted, router violations
     -
     - 37, 94, 0
     - 86, 304, 0
   * - Run time
     -
     - 893 s
     - 841 s

The first ECO's setup repair stopped at +0.002 ns on its estimates, and the 94 rerouted nets read -0.047 ns once extracted. The repair now aims 0.1 ns above 0 (1f8e70a): it sized for 72 endpoints up to +0.100 ns, and after routing 304 nets the extraction read +0.010 ns at ``g_lane[0].u_lane.third_row_sum[19]``. The final stage (fill, GDS) took 90 s, at 52.91% utilization.

.. image:: full6_final.png

The picture is the flow's picture of the final database (flow/picture.tcl), reduced by scripts/png_palette.py. Short excerpts of the stage reports, the sign-off summary and the own checks are in full6_excerpts.txt.

Sign-off (7023930)
------------------

Ahead of the run, signoff/pending lost its rows for slack, clocks and electrical, since the ECO had met setup, hold and the electrical limits and the clock stage had left no port register over +0.244 ns on estimated wires. ``make signoff SIGNOFF_ARGS=--record`` then ran on the final database (the flow stages were up to date) and recorded runs/signoff.csv:

.. code-block:: text

   PASS  lock, design, size, structure, antenna, placement, equiv, bench (15 of 15), grid, crossings,
         parasitics, electrical (19 of 19), slack (42 of 42), corners, coverage, macros, constrained,
         exceptions, sdc, routing, power, gatesim (22 of 22), ir, mutants, rtl, lvs, drc (3 of 3), goals
   FAIL  clocks       14 of 16 items passed, 398 s
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.52382 ns (at most 0.5),
              u_coef_store.bist_rdata[23]$_DFF_P_/CLK at 3.324, mean 2.8; 3 of 509 port registers over
         fail port_skew/shift/slow_1p08V_125C/core_clk: 0.63049 ns (at most 0.6),
              u_chan_prep.drain[0]$_DFFE_PN0P_/CLK at 3.43, mean 2.8; 2 of 667 port registers over
   SIGNOFF FAIL mimo_det (not signed off): 28 passed; failed: clocks;
         not applicable: frozen, rebuilt, levels, faults, record

   PASS utilization    52.91 %, band 52.0 to 56.0 %
   FAIL clock-report   35 clock pins over 0.150 ns at the typical corner, 0 of them sinks
   PASS views, topmetal2, scan-shift, reset-xprop
   PASS power-ratio    idle 6.82 %, half load 54.66 % of 28.922 mW, 99.42 % of flops gated

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - full-6
     - full-3
   * - Setup, slow / typical / fast (ns)
     - +0.010 / +1.490 / +2.200
     - -1.259 (slow)
   * - Hold, fast, functional and shift (ns)
     - +0.064, +0.064
     - -0.046, -0.074
   * - Clock slew at register and macro clock pins, typical
     - 91.6 ps
     - 211.16 ps
   * - Core clock's port skew, slow (func, shift)
     - 0.524 ns, 0.630 ns
     -
   * - Power, whole block, typical, workload
     - 35.37 mW
     - 44.41 mW
   * - Static IR drop
     - 0.150% (1.80 mV)
     - 0.246%
   * - Utilization
     - 52.91%
     - 52.91%
   * - Run time
     - 50 minutes (drc, the longest check, 2,994 s), the own checks beside it in 31 minutes
     -

The extracted trees came out 0.17 ns earlier at the slow corner than the clock stage's estimate (core-clock mean 2.800 against 2.966 ns), while the registers that the clock stage had already moved stayed where they were: ``u_coef_store.bist_rdata[23]`` at +0.524 ns against +0.244 ns estimated. In shift, ``u_chan_prep.drain[0]`` is a port register (through the reset bypass) that the clock stage, which looks at the functional mode only, did not consider.

The clock report judges every clock-network pin, not only the sinks. Its 35 pins over 150 ps at the typical corner are the inputs of cells behind sg13g2_dlygate4sd3_1 delay cells (400 ps at ``clock_delay_15738924/A``), clock-gate CLK pins on long trunk nets (``u_coef_store.g_capture_gate[*]`` at 322 ps) and one branch buffer's input (299 ps). The register and macro clock pins reach 92 ps at most.

Port registers in the ECO (173afd4)
-----------------------------------

The clock stage's move was repeated in the ECO on the extracted wires, for the port registers of both modes, in a copy of the build (stages up to detailed routing copied from this run's, so that the sign-off above could finish). It moved 120 registers under 17 new sg13g2_buf_4 and removed 62 leaf buffers left without loads, and the repair that followed read setup +0.100 ns and hold +0.053 ns. The router then kept 4 Metal4 shorts through 62 iterations, all on the rerouted ``clknet_1_0_0_u_coef_store.read_back_clk`` at the bottom edge of table A's W macro (VSS and the macro's obstruction, y 1,432.6 to 1,434.9 um), and its antenna round rose to 67. The run was stopped and the step taken out again (9ff02e1), so the flow of the release is that of the sign-off above. Port skew stays in signoff/pending.

Release run (2254156)
---------------------

``signoff run signoff/mimo_det.toml --release`` ran on the same build after signoff/pending had taken the clocks row back and runs/signoff.csv had been recorded (commit 2254156, whose flow inputs equal those of the stages above), with its own output folder (891 s):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 422 s
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.52382 ns (at most 0.5), ... [open: full-6 sign-off ...]
         fail port_skew/shift/slow_1p08V_125C/core_clk: 0.63049 ns (at most 0.6), ... [open: full-6 sign-off ...]
   PASS  drc          3 of 3 items passed, 875 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL mimo_det (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults

The release bars allow nothing open, so the listed port skew fails the release as it stands. Every other check passed, the run record among them. Release 1.0 is therefore released from this database without sign-off, with the port skew and the clock report's clock-network slew as its open items.
