full-5: the closure run from a clean checkout
===============================================

One ``make signoff`` in a fresh clone of the repository with ``build/`` linked to an empty cache folder, on 8 threads. Synthesis, the floorplan, the power grid and both placement stages were built at commit 745b8bc. Where a global route failed the routing gate, the fix went into a new commit, the clone was moved to it and ``make signoff`` was run again there; the content stamps then rebuilt only the stages whose inputs had changed, which were the clock stage and what follows it. Each figure below names the commit of the stage that gave it.

Placement (745b8bc)
-------------------

The W row registers (``u_coef_store.w_row0`` and ``w_row1``, 96 flops) are placed before global placement in one block of 6 columns and 16 rows just south of table B's W row, its east edge at the crossing's east edge (x 525 to 710 um, y 1,138 to 1,198 um), and held there through global placement. On full-4 the placer had spread them on both sides of the row. Hold repair now keeps 0.2 ns of setup slack, because on full-4's global route its one buffer went onto the ``bist_en`` net ahead of the R macros' enables (-0.837 ns there).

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
     - 745b8bc
     - 59,370 logic cells, 9,644 flops, 175 clock gates
     -
     -
     -
     -
     - 94 s
   * - Global placement
     - 745b8bc
     - 79,757
     - 48.91%
     - -0.119
     - -0.27
     - -0.269 (ideal clocks)
     - 925 s
   * - Detailed placement, repair to 0.3 ns margin
     - 745b8bc
     - 79,919
     - 48.99%
     - +0.292
     - 0
     - -0.270 (ideal clocks)
     - 105 s

Detailed placement ends 8 ps short of the 0.3 ns aim, with a wall of endpoints between +0.29 and +0.31 ns in the lanes' third and fourth levels and the rotation's output stage.

Global routing, first attempt (745b8bc)
---------------------------------------

The clock stage gave setup +0.021 ns and hold +0.048 ns on estimated wires (555 s). Global routing had no overflow, but setup read -1.336 ns before repair (745 endpoints) and -0.790 ns after the stage's two setup repairs (78 endpoints), still on the W row registers into ``u_rotate.g_row[1].sum_q``; the stage was stopped during hold repair. A session of its own on the same clock-stage database, routed and timed on the global routes, compared each register's clock arrival with the estimate:

.. code-block:: text

   pin                                              estimated   global route
   u_coef_store.u_unit_gate.u_cell/CLK              1.214 ns    1.772 ns
   u_coef_store.u_w_select_gate.u_cell/CLK          2.024 ns    3.131 ns
   u_coef_store.w_valid/CLK                         3.111 ns    4.774 ns
   u_table_ctrl.* (registers in the W channel)      2.96 ns     3.52 ns

``core_clk_tap_5``, a buffer in the W channel, fed the macro taps there and also the coefficient store's unit gate below table B's row, and the gate's group buffer in the channel fed the ``w_select`` gate below it. Clock nets are routed on Metal4 and Metal5, and the W macros close Metal1 to Metal4, so each of these wires went through the crossing or around the row, where placement estimates draw them straight across. The clock trees now split every group of clock loads by side of the row, and a net whose driver is cut off from some of its loads by the row gets a buffer for them in the crossing or beyond an end of the row (commit 84ea7e2, flow/clock_split.tcl).

Global routing, second attempt (84ea7e2)
----------------------------------------

The clock stage put 8 buffers in the openings and gave setup -0.078 ns (one endpoint, the enable of ``u_chan_prep.u_unit_gate``) and hold +0.047 ns (444 s). Global routing had no overflow and met every figure of the routing gate but setup: -0.772 ns before repair (718 endpoints), -0.443 ns (TNS -6.22 ns) at the end of the stage, hold +0.083 ns at the fast corner in both modes, no slew, capacitance or fanout violation (570 s). The gate refused detailed routing.

The worst path was still the W row data into the rotation's products. Mean register clock arrivals at the slow corner, estimated at the clock stage and on the global routes:

.. code-block:: text

   registers                         clock stage   global route
   u_coef_store.w_row*  (96)         3.676 ns      4.238 ns
   u_rotate product registers (92)   3.482 ns      3.822 ns
   u_coef_store, all (601)           3.659 ns      4.230 ns
   lanes (6,126)                     3.454 ns      3.791 ns
   u_chan_prep (951)                 3.497 ns      3.805 ns

Every unit came out about 0.33 ns later on the global routes, and the coefficient store 0.57 ns. Its unit gate had been placed at the centre of all its loads, inside table B's row, so its tap was grouped with the channel's loads and the gate was then legalized below the row: the clock went from the trunk through the crossing to the tap in the channel and back round the east end of the row to the gate, 1.8 mm of trunk. The unit gates now sit at the centre of the larger side of their loads and are legalized before their taps are grouped, and the taps before the trunk groups them. The W row registers' gate is balanced 0.25 ns ahead of the target, because their data has more than 4 ns to spare on its way in and 4.9 ns of product logic on its way out (commit dec4fd1).

Clock stage, third attempt (dec4fd1)
------------------------------------

The core clock's latest unit came down from 3.436 to 3.080 ns at the slow corner, and 7 buffers went into the openings, but the stage ended at setup -1.317 ns (TNS -118.5 ns) on the reads of table A's two W macros. Their clock taps had been hung on the register clock's trunk, which the macro taps' nearest-net search (now measured through the openings) had reached first: A_CLK arrived at 4.48 and 4.88 ns behind ``axi_aclk``'s delay chain, 1.3 to 1.5 ns after their read registers. The macro taps now come only off the core clock's trunk (commit f04e11d), and the stage was stopped as global routing began.

Global routing, fourth attempt (f04e11d)
----------------------------------------

The clock stage gave setup +0.014 ns and hold +0.050 ns (456 s), the core clock's mean register arrival 3.013 ns at the slow corner (3.325 ns at 84ea7e2), the W row registers 0.22 ns ahead of the rotation's product registers (2.996 against 3.215 ns), every macro's A_CLK 0.39 to 0.56 ns ahead of its read registers, and the tightest unit-gate enable at +0.045 ns (``u_chan_prep``).

Global routing took setup from -0.674 ns before repair (730 endpoints) to -0.290 ns after it, and the W row paths were no longer among the failing ones. The stage ended with setup -0.313 ns (TNS -2.16 ns), hold -0.045 ns at the fast corner in both modes, one gcell one horizontal track over at the east mouth of the W channel (x 1,318 to 1,325 um, y 1,418 to 1,426 um), and no slew, capacitance or fanout violation (1,233 s). The gate refused detailed routing on all three.

- Setup: the worst endpoints are the A_MEN and A_WEN pins of table A's R macro (-0.308 ns). The path runs from ``bist_en`` (north edge) through ``prep_wr_ready`` to the macro on the south edge, and its sg13g2_nor3_2 drives 0.123 pF at a slew of 1.22 ns (0.98 ns of delay). Next come lane paths in the third level (-0.19 ns and better).
- Hold: with 0.2 ns of setup slack kept, hold repair inserted 18 buffers and left -0.038 ns at ``u_chan_prep.h10_re[4]``.
- Overflow: left by the incremental routes after the repairs.

The global-route stage now strengthens weak drivers of long wires on failing paths after its setup repair (the ECO's procedure), repairs what hold is left below 0 without the setup margin, and routes the whole block again where the incremental routes leave overflow (commit 08eaa59).

Global routing, fifth attempt (08eaa59)
---------------------------------------

The clock stage was not rerun (its inputs had not changed). The driver strengthening put 38 sg13g2_buf_16 beside weak drivers and resized 6 buffers, after which setup stood at -0.086 ns (one endpoint, a lane's third level) before hold repair. Hold repair with the 0.2 ns setup margin inserted 18 buffers and left -0.038 ns at ``u_chan_prep.h10_re[4]``, and the pass without the margin inserted none (RSZ-0064). That endpoint is a crossing from ``u_axil_regs`` (register clock) with 4.8 ns of setup to spare, fed straight from the register's output. The incremental route left the same two gcells over as before, and so did the complete second route, which the stage ran for that reason (100 congestion iterations). The stage ended with setup -0.241 ns (worst at a ``bist_wdata`` bit into an R macro's A_BIST_DIN, then ``u_chan_prep.u_mac`` and lane paths), hold -0.070 ns at the fast corner in both modes, two gcells one track over, and no slew, capacitance or fanout violation (1,917 s). The gate refused detailed routing.

The complete second route is taken out again, since it removed no overflow and setup fell from -0.086 ns before hold repair to -0.241 ns at the end. The Metal2 and Metal3 adjustments go from 0.65 and 0.25 to 0.6 and 0.2, and each hold endpoint still below 0 at the fast corner, in either mode, with over 1 ns of setup slack gets a delay cell ahead of its data pin (commit 9fbed5f).

Global routing, sixth attempt (9fbed5f)
---------------------------------------

With the Metal2 and Metal3 adjustments at 0.6 and 0.2, the first setup repair reached -0.058 ns (2 endpoints), the removal of rebuffer chains put it back to -0.419 ns, and the driver strengthening (35 buffers inserted, 6 resized) and sizing brought it to -0.098 ns (one lane endpoint). Hold repair left -0.050 ns at ``u_chan_prep.n01_re[6]``, another crossing from ``u_axil_regs``. The new step that was to put a delay cell ahead of such endpoints crashed the stage (it read a timing path after the netlist had changed), so this attempt has no final figures. A corrected version, run on the fifth attempt's global route in a session of its own, inserted 5 delay cells and left the worst hold slack at -0.070 ns, so it was taken out (commit 879df44).

Detailed-routing trial on the fourth global route (f04e11d)
-----------------------------------------------------------

To learn how far the global-route figures lie from extracted ones, the fourth attempt's global-route database (setup -0.313 ns, hold -0.045 ns, one gcell over) was routed outside ``make`` with a copy of flow/detail_route.tcl of commit 08eaa59 without the routing gate, on 6 threads, in a scratch worktree. The ECO that followed is flow/eco.tcl of commit ae76333; flow/finish.tcl and the sign-off configuration are those of 08eaa59. This is a trial, not a stage of full-5. Short excerpts of its reports are in full5_trial_excerpts.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (f04e11d)
     - Detailed route, extracted, as the stage read it
     - Same SPEF with sign-off's capacitance scale (ECO session)
   * - Setup, slow (ns)
     - -0.313 (TNS -2.16)
     - +0.132 (TNS 0)
     - -0.064 (TNS -0.1)
   * - Hold, fast (ns)
     - -0.045
     - -0.096
     - -0.110 (TNS -0.12)
   * - Router violations
     -
     - 0 (the antenna check found none)
     -
   * - Run time
     - 1,233 s (8 threads)
     - 3,905 s (6 threads)
     -

The routing stage read its own SPEF without the 1.12 and 0.88 capacitance scale that sign-off applies (lib.tcl), and so read setup 0.196 ns better than the ECO session did on the same SPEF; it now reads it scaled (commit ae76333). On sign-off's scale, setup came out 0.249 ns better on extracted wires than on the global routes (in the routing stage's unscaled reading the worst endpoint is the A_MEN pin of table A's R macro, as on the global routes). The routing gate's -0.05 ns on the global routes therefore holds back databases that are within the ECO's reach once routed. The gate is unchanged; the comparison is here for the decision on it.

.. image:: full5_trial_route.png

The picture is the flow's picture of the trial's routed database before the ECO (flow/picture.tcl with the stage set to the detailed route), reduced by scripts/png_palette.py. The picture of the final database, after the ECO, fill and GDS, is in the sign-off section below.

ECO trial on the trial route
----------------------------

flow/eco.tcl ran on the trial's routed database in the same scratch worktree, on 6 threads. Its first attempt stopped in the register-clock rebalancing, which looked for the ``axi_delay`` chain of the earlier clock trees; that step was taken out of the ECO (commit ae76333), since the clock stage now sets the register clock's delay from the crossings and the offset between the trees is not judged. The second attempt finished:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO (its own extraction)
   * - Setup, slow (ns)
     - -0.064 (TNS -0.06)
     - +0.139 (TNS 0)
   * - Hold, fast (ns)
     - -0.110 (TNS -0.12)
     - +0.053 (TNS 0)
   * - Hold in shift mode, fast (ns)
     - +0.052
     - +0.052 (nothing to repair)
   * - Slew, capacitance, fanout violations (functional and with the scan ports free)
     -
     - 0, 0, 0
   * - Router violations
     -
     - 0; the first antenna check found 4 nets, one round of diodes and routing left none
   * - Cells new or resized, nets rerouted
     -
     - 56, 117
   * - Utilization
     - 51.59%
     - 51.64%
   * - Run time
     -
     - 2,209 s

The ECO's driver strengthening put 31 sg13g2_buf_16 beside slow drivers and resized 4 buffers; its clock-leaf repair strengthened one clock net. This is the first time the ECO has finished on a routed database: the router reached 0 violations in its fifth pass, after 1,500, 911, 862 and 17.

Sign-off of the trial database
------------------------------

flow/finish.tcl (fill, GDS, 124 s) and ``signoff run signoff/mimo_det.toml -j 8`` ran on the ECO's database in the same scratch worktree, whose signoff/pending still held the rows of commit 08eaa59 (3,386 s):

.. code-block:: text

   PASS  lock, size, structure, placement, equiv, antenna, bench (15 of 15), grid, crossings,
         coverage, parasitics, corners, macros, exceptions, constrained, sdc, routing, power,
         gatesim (22 of 22), ir, lvs, mutants, rtl, drc (3 of 3)
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row mimo_det:electrical: remove the row
   FAIL  slack        42 of 43 items passed
         fail pending/*: nothing fails under the pending row mimo_det:slack: remove the row
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.54195 ns (at most 0.5),
         u_chan_prep.pending[2]$_DFFE_PN0P_/CLK at 3.367, mean 2.825; 5 of 508 port registers over
   FAIL  record       10 of 17 items passed
         fail setup_slack_ns: 0.13905, recorded as -1.2592 (within 0.133)
         fail power_mw: 35.357, recorded as 44.41 (within 0.888)
         (and latency, cell area, synthesis cells, timed and excepted endpoints)
   SIGNOFF FAIL mimo_det (not signed off): 26 passed; failed: slack, electrical, record; open: clocks

Slack and the electrical limits pass at every corner and mode: their two failures are only that the pending rows, which name full-3's misses, no longer have anything under them. Clock slew passes. The one timing miss is the port skew of the core clock: five registers behind input ports are clocked up to 0.542 ns after the mean register arrival at the slow corner, against 0.5 ns, the worst being ``u_chan_prep.pending[2]``, which ``bist_en`` clears. The record check compares with the figures that full-3's ``--record`` run left in runs/signoff.csv, which this design no longer matches (setup +0.139 ns against -1.259 ns, 35.357 mW against 44.41 mW at sign-off's power run); no ``--record`` run was made on a trial. The mutants check passes with three survivors (25, 93, 98; 25 is listed in the README).


.. image:: full5_trial_final.png

The flow's picture of the trial's final database (flow/picture.tcl, final stage), reduced by scripts/png_palette.py.

This trial is not a release and not a ``make signoff``: its detailed route ran without the routing gate, on 6 threads, from a database whose own global-route stage the gate had refused. It shows what is left once the W row and clock-tree fixes are in: the port skew of five registers, the utilization under its band (51.64%), the routing gate's setup bound, and the hold endpoints and overflow that the global-route stage leaves.
