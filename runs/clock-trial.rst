clock-trial: clock trees on full-3's placement
==============================================

These runs rebuilt only the clock stage, on the ``detail_place`` database of flow run ``full-3``, to replace the stock tree builder with the structure of flow/clock_tree.tcl. They ran on 3 threads on a shared machine. Trials 1 to 9 ran flow/clock_tree.tcl alone from a scratch script (no scan-enable repair, no timing repair) and saved the database. The clock stage itself (flow/clock.tcl with repair) ran at commit 3df73ef in 1,302 s and at commit 02f43e8 (dummy loads off) in 1,246 s. ``full-3``'s took 3,028 s on 8 threads.

Power was measured with scripts/power_ratio.tcl through ``make power-ratio``, with ``NETLIST`` set to a netlist written from the trial's database, ``POWER_DB`` to the database and ``POWER_SPEF`` empty, so that each run's activity was replayed on that netlist and the wires were estimated from placement. The baseline is the same measurement on ``full-3``'s own ``cts`` database. All three replays of every trial made the same transfers as the RTL.

What decided the structure
--------------------------

The first trial let the builder choose from sg13g2_buf_2, 4 and 8, and it put 785 sg13g2_buf_8 into the leaves (0.87 mW at idle). The builder was then given sg13g2_buf_4 alone.

The builder skips a net that one of its own buffer types drives::

    [WARNING CTS-0105] Net "core_clk_ungated_743718" already has clock buffer core_clk_ungated_744025. Skipping...

so the head of the ungated registers is a delay cell, which is not in the builder's list.

The builder clustered registers that lie far apart, and trial 2 left 49 register clock pins over 150 ps at the typical corner (worst 0.503 ns on ``u_coef_store.bist_read_q``, a net spanning 1,157 um). Cutting nets with register loads to 250 um took that to 24 (trial 3), counting the builder's mixed nets of buffers and registers to 6 (trial 6), and adding a buffer beside registers that lie far from their driver to none (trial 7). The builder's wire repair put sg13g2_buf_16 repeaters on the trunk and was left off from trial 4.

An egress register (``credit_return``) got its own copy of the head from the builder and stayed 1.3 ns early until the heads were collected again from the taps after the builder (trial 5).

Balancing with sg13g2_dlygate4sd1_1 alone (0.20 ns) put 144 always-on delay cells at 0.63 mW at idle in trial 3. From trial 6, chains take sg13g2_dlygate4sd3_1 (0.60 ns) first. At idle the long cell took 7.2 uW and the short one 4.1 uW.

Swapping the four trunk sg13g2_buf_16 for sg13g2_buf_8 on trial 6's database moved their idle power from 0.477 to 0.425 mW, because the trunk's power is in its wires, which span up to 2.4 mm to reach the pass-through corners and the south macros.

Figures
-------

Arrivals are midway between early and late, as the clock stage reports them. Slew and arrivals rest on estimated wires, and sign-off found 17 pins over 150 ps on ``full-3``'s extracted wires, where the estimate finds 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-3`` clock stage
     - clock-trial 8 (tree only)
     - Clock stage at 3df73ef
     - Clock stage at 02f43e8
   * - Clock tree at idle, full load (mW)
     - 4.54, 15.30
     - 2.21, 6.96
     - 2.21, 6.96
     - 2.18, 6.86
   * - Detector at idle, half, full load (mW)
     - 6.14, 21.23, 36.07
     - 3.62, 16.63, 28.99
     - 3.63, 16.70, 29.13
     - 3.58, 16.60, 28.96
   * - Idle, half load (% of full)
     - 17.02, 58.84
     - 12.50, 57.36
     - 12.46, 57.34
     - 12.36, 57.30
   * - Register clock pins over 150 ps at typical (worst)
     - 3 (0.272 ns)
     - 0 (0.101 ns)
     - 0 (0.101 ns)
     - 0 (0.101 ns)
   * - Macro clock pins, worst slew at typical
     - 0.037 ns
     - 0.028 ns
     - 0.028 ns
     - 0.028 ns
   * - Clock nets over a fanout of 8
     - 0
     - 0
     - 0
     - 0
   * - ``core_clk`` arrivals at slow, min, mean, max (ns)
     - 3.866, 4.190, 4.617
     - 2.595, 2.884, 3.408
     - 2.648, 2.884, 3.435
     - 2.610, 2.885, 3.441
   * - Register tree mean less core mean, slow and fast (ns)
     - +0.051, -0.017
     - +0.000, -0.104
     - +0.043, -0.088
     - +0.039, -0.089
   * - Setup WNS, TNS before repair (ns)
     - -1.378, -118.5 (its script rerun)
     - -0.817, -63.5
     -
     -
   * - Hold WNS, TNS before repair (ns)
     - -0.443, -195.3 (its script rerun)
     - -0.378, -160.3
     -
     -
   * - Setup WNS, TNS after repair (ns)
     - -0.927, -46.5
     -
     - -0.803, -36.7
     - -0.903, -35.6
   * - Hold WNS after repair (ns)
     - 0.050
     -
     - 0.050
     - 0.050
   * - Clock buffers
     - 2,185 buf_16, 253 buf_8, 167 buf_4
     - 4 buf_16, 26 buf_8, 2,675 buf_4, 152 delay cells
     - the same as trial 8
     - 4 buf_16, 26 buf_8, 2,663 buf_4, 151 delay cells
   * - Cell area (mm2)
     - 1.429
     -
     - 1.358
     - 1.355

The crossings between the clocks met at the clock stage (02f43e8), on estimated wires: setup slack 1.881 ns from the core to the register clock and 1.201 ns back at the slow corner, hold 0.067 and 0.084 ns at the fast corner (``full-3``: 1.728, 0.681, 0.076 and 0.060 ns). The two stage runs differ by 0.1 ns in worst slack after repair while their trees differ only in the builder's dummy loads.

Not done or open
----------------

- Idle stays above the 9.2% of full load at which half load would meet 55%. See the specification, Clock trees, Ungated registers.
- Trial 9 and the second stage run turned the builder's dummy loads off (396 inverters on clock nets in trial 8). Trial 9's slew and arrivals match trial 8's within 30 ps, and it took idle to 3.57 mW and full load to 28.83 mW (12.39%, half load 57.31%). The power script first stopped on it in ``read_vcd`` with ``stoll``: the replay's identifier of the real variable ``to_ns`` happened to begin with ``#``, and the reader takes that for a time stamp. The identifier was renamed in the three activity files of this trial only, and the script then ran. The identifiers are Verilator's, which scripts/power/vcd_pins.py keeps, so any netlist can meet this.
- Nothing here was routed or extracted, and sign-off was not run on these databases.
