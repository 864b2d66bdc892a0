full-7: long clock nets and port registers on a subtree of their own
====================================================================

full-7 is ``make signoff SIGNOFF_ARGS=--record`` at commit e4c1040, on 8 threads, in a clone whose ``build/`` held synthesis, the floorplan, the power grid and both placement stages copied from full-6's build. Their content stamps equal those of e4c1040 (the flow changed from the clock stage on), so ``make`` started at the clock stage. It stopped at the routing gate after global routing, so detailed routing, the ECO and sign-off did not run, and full-6 stays the best routed run. Ahead of it, the clock stage was run on its own five times in other clones from the same placement, and three flow runs from the clock stage stopped early. Those are described below with the figures that decided each change.

Causes on full-6
----------------

Both of full-6's misses were traced on its final database with OpenSTA at the typical corner on full-6's extraction and at the slow corner on sign-off's extraction.

- All 35 clock-network pins over 150 ps at the typical corner sit on nets above the leaves that the tree script had never cut: sg13g2_buf_16 nets over 1,500 um across (``u_coef_store``'s gate group net, 790 x 919 um, capture gates at 322 ps; the root net, 814 x 790 um, a branch input at 299 ps), sg13g2_buf_8 and sg13g2_buf_4 nets of 900 to 1,160 um (150 to 248 ps), and two tap nets that the macro taps had joined from far away (``core_clk_tap_5``, 975 x 503 um, 400 ps at the delay cells of two macro chains).
- The late port registers are the read-back registers of ``u_coef_store`` (``bist_rdata``, 20 of them from +0.35 to +0.52 ns). Their gate hangs on ``core_clk_tap_5``'s net, so the whole read-back subtree came 0.28 ns later against the mean than the clock stage had estimated. In shift, ``u_chan_prep.drain[0]`` (+0.630 ns) is a port register through the reset bypass, which the clock stage, looking at the functional mode only, never considered.

Compared pin by pin with full-6's clock-stage estimate, the typical corner on extracted wires read 0.46 to 0.77 of the slow estimate where the buffer sets the slew and 0.82 to 0.94 on nets over 600 um, where the wire does.

Clock stage
-----------

flow/clock_tree.tcl now cuts every clock net above the leaves that spans more than 1,200 um (loads split within 600 um, a buffer for each part, repeaters on wires over 900 um), feeds each macro tap through repeaters where its trunk net lies more than 900 um away, and sizes each clock buffer up while its worst load reads over 200 ps at the slow corner on the estimate, cutting a trunk net that stays over with sg13g2_buf_16. flow/clock_ports.tcl takes the port registers of both modes and gives the late ones of each gate a subtree of their own.

Trials 1 to 5 ran ``make cts`` on working copies of flow/clock_tree.tcl and flow/clock_ports.tcl between commits 64068d7 and d333f52, which were not committed as such; each row says what its copy changed. The row "4ab763c trial" is the port step of 4ab763c with a 0.25 ns lead, also a working copy, on the clock tree of ba8d278. The rows named by a commit are runs at that commit. The full-6 row is full-6's clock stage (7cf85ea).

.. list-table:: Trials of the clock stage on full-6's placement (slow corner, estimated wires)
   :header-rows: 1

   * - Trial
     - Change
     - Latest unit (ns)
     - Setup after the tree (ns)
     - Worst port register (ns)
     - Result
   * - full-6
     - (reference)
     - 3.053
     - +0.003
     - +0.244
     - 175 clock pins over 200 ps
   * - 1
     - cuts over 700 um into 500 um parts, repeaters every 500 to 700 um, nearest-net port rule at 0.15 ns
     - 3.671, 3.460
     - -0.243
     - -0.468 (``u_table_ctrl.entry_q``, early)
     - u_rotate's product gate 0.37 ns late below its unit gate; taken out
   * - 2
     - cuts over 1,200 um, sizing at 200 ps
     - 3.137
     - +0.002
     - +0.219
     - 2 clock pins over 200 ps (0.235 ns on a gate group net)
   * - 3 to 5
     - sg13g2_buf_16 nets still over cut, 160 and 180 ps on nets over 600 um
     - 3.256, 3.342
     - -0.015, +0.028
     - -0.276, +0.266
     - no pin over 200 ps, but 0.20 mW more on the idle tree
   * - d333f52
     - trial 2 with the cuts, 200 ps on every net
     - 3.321
     - -0.717
     - +0.353 after three passes
     - 24 nets cut in three passes; global route stopped with EST-0104
   * - 741ef59
     - trunk nets only cut, port groups within 150 um
     - 3.345
     - +0.008
     - +0.341 after three passes
     - global route refused: 1 overflowed gcell, a chan_prep clock net at fanout 23
   * - 4ab763c trial
     - port registers on a subtree of their own at 0.25 ns
     - 3.345
     - -0.026
     - +0.339
     - 110 chan_prep registers under one buffer
   * - full-7a (4ab763c)
     - the same at 0.15 ns, the subtree's buffer at the registers' centre
     - 3.345
     - +0.004
     - +0.566 (``u_coef_store.w_valid``)
     - a gate's output net stretched across u_coef_store; stopped at global routing
   * - full-7 (e4c1040)
     - the subtree's buffer and delay cells beside the driver of the net above
     - 3.345
     - +0.008
     - -0.321 (``u_coef_store.bist_read_q[0]``, early)
     - 145 registers on 4 subtrees

Half-load power limits how far the always-on tree can grow. The power-ratio script on the clock stage's database with full-6's activity (estimated wires) read half load at 54.42% of full load for full-6's tree, and the trials that held long nets to 160 and 180 ps put 0.20 to 0.22 mW more on the idle tree, enough to take full-6's 54.66% on the routed design to about 55.0% against 55%. The limit is therefore 200 ps on every net. That replay left 0.2 to 0.3% of the trial netlists' pins without activity, since their hold buffers differ from full-6's, which raised their idle logic power by about 0.22 mW; the comparison above counts the tree alone.

Moving port registers one net up at a time did not converge on the new trees. Three passes of the nearest-net rule left +0.341 ns and put 23 loads on one chan_prep net, and three passes of full-6's first-net rule went +0.454, -0.318 and +0.779 ns, because each net that takes new buffers gets slower for the rest of its subtree. The late port registers below each gate are now moved together onto one sg13g2_buf_8 off the net right below the gate, with a sg13g2_buf_4 for each group of up to 8 and delay cells ahead of the sg13g2_buf_8, so the net above gains one load.

Two EST-0104 stops (inconsistent parasitics state) came from buffer insertion after direct database edits without a fresh estimate. The macro taps now estimate the parasitics after their direct connection, clock_buffer estimates again and repeats an insertion that stopped before moving its load, and the global route reads its parasitics again after the antenna repair.

Global routing (e4c1040)
------------------------

The clock stage took 1,064 s and ended at setup +0.008 ns and hold +0.038 ns, with 145 port registers moved onto four subtrees of their own and no insertion stopped. Global routing took 1,088 s, and the routing gate refused its result:

.. code-block:: text

   setup_wns_slow_ns    -0.053
   hold_wns_fast_ns     0.064
   overflow_regions     2
   slew, capacitance, fanout (both corners)  0
   Error: detail_route.tcl, 6 detailed routing not started
     setup_wns_slow_ns -0.053 (needs >= -0.05)
     overflow_regions 2 (needs == 0)

The worst setup path runs from ``bist_en`` (2.7 ns input budget) into the enable of ``u_table_ctrl.u_entry_gate``, whose clock arrives 0.14 ns earlier than before because ``core_clk_tap_10`` was sized up after the balancing. Each overflowed gcell is one horizontal track over, one at the W channel's mouth (x 1,303 um, y 1,426 um, as on full-5 and full-6a) and one at x 1,469 um, y 1,483 um.

The same database was timed on the global route's merged parasitics at the slow corner, against full-6's global route (scripts/clock_estimate.tcl on each stage's database and ``merged_slow.spef``):

.. list-table::
   :header-rows: 1

   * - Slow corner, global-route parasitics
     - full-6 (c4d22c2)
     - full-7 (e4c1040)
   * - Clock-network pins over 200 ps
     - 240 (worst 0.700 ns, ``clock_delay_15738924/A``)
     - 58 (worst 0.576 ns, ``u_coef_store.w_select_q[1]/CLK``)
   * - Worst port register against the core clock's mean, both modes
     - +0.560 ns (``u_chan_prep.drain[0]``); sign-off later read 0.630 ns in shift
     - +0.548 ns (``u_coef_store.bist_rdata[35]``)
   * - Setup, slow (ns)
     - -0.036
     - -0.053
   * - Overflowed gcells
     - 0
     - 2

The long-net cuts took most of the slow clock-network pins away. The worst remaining one is a leaf of a port subtree: its groups are split by count (``split_group``), not by span, so one sg13g2_buf_4 drives registers far apart. Port skew did not improve on routed wires. The read-back registers that the clock stage left in place, because they were less than 0.15 ns late on the estimate, read up to +0.548 ns on the global route: the read-back gate's subtree (gate at x 1,242 um, y 1,409 um, registers along the north edge at y 1,540 um) and the tap above it came out about 0.4 ns later against the mean than estimated. The clock stage judges port registers on placement estimates, and on this block those estimates miss the read-back subtree by 0.3 to 0.4 ns in both full-6 and full-7, so the correction has to be made on global-route parasitics. The macros' clock pins, which lead their read registers on purpose, read up to 0.821 ns early there (``g_table[0].u_w1``), against 0.604 ns on full-6's global route, whose sign-off listed none of them.

Runs that stopped early
-----------------------

- d333f52: the clock stage cut 24 nets in three passes, two of them on ``u_rotate``'s gate group net, and setup after the tree was -0.717 ns (``u_rotate`` product registers into ``z_im``). Its global route stopped with EST-0104 at the hold repair after the antenna diodes.
- 741ef59: the clock stage ended at +0.008 ns, but the nearest-net port rule put 23 loads on ``clkbuf_0_u_chan_prep_u_unit_gate_registers`` and left +0.341 ns. The routing gate refused the global route (setup -0.017 ns, one overflowed gcell at the W channel's mouth, fanout 1 pin).
- full-7a (4ab763c): the port subtree's buffer stood at the registers' centre, which stretched a gate's output net across ``u_coef_store`` and left ``u_coef_store.w_valid`` at +0.566 ns. Its global route found 1,284 hold endpoints (worst -1.013 ns into ``u_coef_store.g_table[0].w0_held``) and was stopped by hand during hold repair.

full-7b (02d40cb)
-----------------

The trunk now keeps its buffer sizes after the balancing. ``make global_route`` at 02d40cb, from the same placement in another clone, rebuilt the clock stage (setup +0.008 ns, hold +0.050 ns, 826 s) and the global route (1,272 s). The entry gate's setup path is gone, but the routing gate would still refuse the result on congestion:

.. code-block:: text

   setup_wns_slow_ns    0.022
   hold_wns_fast_ns     0.072
   hold_wns_slow_ns     0.186
   overflow_regions     2
   slew, capacitance, fanout (both corners)  0

Both overflowed gcells are again one horizontal track over, one at the W channel's mouth (x 1,318 um, y 1,426 um) and one near the south edge (x 1,318 um, y 144 um). On its merged parasitics scripts/clock_estimate.tcl read 63 clock-network pins over 200 ps (worst 0.524 ns at ``u_coef_store.w_read_q[0]/CLK``, a port subtree's leaf) and the read-back registers at +0.535 ns (``u_coef_store.bist_rdata[35]``). Detailed routing was not started.

Power
-----

The power-ratio script on full-7's clock stage with full-6's activity (estimated wires) read idle 7.37% and half load 54.99% of 26.65 mW. Without the unannotated hold buffers described above, the tree's idle power is 1.170 mW against 1.052 mW for full-6's clock stage, which puts half load about 0.18 points higher than full-6's estimate (54.42%), so about 54.84% is expected on routed wires against 55%. This was not measured on a routed database.

.. image:: full7_global_route.png
   :alt: full-7 after global routing

The picture is the flow's picture of the global-route database (flow/picture.tcl), reduced by scripts/png_palette.py. Short excerpts of the clock-stage and global-route reports, the routing gate's lines and the clock estimate are in full7_excerpts.txt.

Not run
-------

Detailed routing, the ECO, the final stage, the views and sign-off did not run on full-7, so none of sign-off's figures and none of the own checks exist for it. The figures above are estimates at the clock stage and on global-route parasitics.
