gr-repair: global routing with hold in both modes and electrical margins
=========================================================================

The global routing stage was run again with ``make global_route`` on full-3's clock-tree database, with the flow of commit d8bab92 (global_route.tcl and repair.tcl). Commits be90713 and d42c5e0 later changed only how the stage counts fanout (see Results). The openroad session kept the flow's 8 threads but was confined to 3 cores that other jobs also used, so its run time of 2,926 s is not comparable with full-3's 1,931 s. Detailed routing and sign-off were not run on the result.

Causes and fixes
----------------

Sign-off of full-3 found hold misses in the shift mode, from ``rst_n`` (-0.074 ns) and as removal from ``axi_aresetn``, because the flow repaired hold only under the functional constraints. With ``scan_mode`` high the reset synchronizers are bypassed, and on full-3's global routes the shift constraints showed::

   u_regs_reset.first_q$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    2.00    1.98   -0.03 (VIOLATED)
   u_table_ctrl.regs_reset_q$_DFF_P_/D (sg13g2_sdfrbpq_1)       2.18    2.04   -0.14 (VIOLATED)

The stage now repairs hold a second time with the shift mode's differences set on top of the functional constraints (flow/repair.tcl). The shift constraints themselves can't be read in the session, because OpenSTA can't take their input delays off the reset ports again, and the functional bound on those ports then read -8.9 ns. The overlay found the same two paths. In this run it found 6 endpoints at -0.186 ns and fixed them with 3 buffers.

The slew and capacitance misses at sign-off were nets that the global-route estimates put just under the limits. The gate enable of ``u_chan_prep.g_output_gate[6]`` is driven by a ``sg13g2_nor2_1`` 775 um away. It read 2.06 ns on full-3's global routes and 2.74 ns extracted, against 2.51 ns. The ``u_coef_store`` row muxes read 280 fF for 349 fF, against 300 fF. ``repair_design`` now runs with a slew margin of 30% and a capacitance margin of 25%, and with ``scan_en`` and ``scan_mode`` freed, because nets under case analysis are skipped. Two clock-gate ``SCE`` pins on ``scan_en`` were over the slew limit on full-3's global routes. The first repair found 74 slew and 74 capacitance violations within the margins and inserted 118 buffers. The second, after hold repair, inserted one.

The SRAM data pins missed hold by 0.046 ns at sign-off's fast corner, while full-3's global routes gave the same pins +0.13 ns. The clock port's net read 0.32 ns to ``clkbuf_0_clk`` in the global-route estimate, and 0.10 ns extracted. That branch clocks the launching registers, while the macros' branch leaves the same net at ``delaybuf_170_core_clk`` (0.05 ns), so the estimate delayed only the launch. Clock nets are now routed on Metal4 and Metal5 only, where that net read 0.16 ns and the same pin -0.07 ns before repair, so hold repair sees the path.

Layer adjustments were compared on full-3's clock tree (global route alone, one thread):

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4 and Metal5
     - Extra iterations
     - Overflow
     - Metal2 demand
     - Wire length
     - Route time
   * - 0.5, 0.25, 0.1, 0.1 (full-3)
     - 10
     - none
     - 174,967
     - 6.370 m
     - 76 s
   * - 0.65, 0.5, 0.15, 0.15
     - over 50
     - still overflowing, stopped
     - 
     - 
     - 
   * - 0.65, 0.35, 0.15, 0.15
     - 14
     - none
     - 139,066
     - 6.451 m
     - 106 s

The congestion maps of the two that routed differ only in the logic area. Tiles at the full derated capacity lie over the macros in both, and the logic area has about 70 of them with 0.65 and 0.35, against about 20. We kept 0.65, 0.35 and 0.15 because they take a fifth of the demand off Metal2 for 1.3% more wire and no overflow. Whether detailed routing is faster was not measured.

Results
-------

Figures from the stage and, in brackets, from a fresh session that read the saved database with slow, typical and fast views.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-3 global route
     - gr-repair
   * - Cells, utilization
     - 88,757, 52.90%
     - 88,924, 52.83%
   * - Setup WNS, TNS at slow (ns)
     - -1.257, -178.2
     - -1.241, -130.6
   * - Functional hold, slow (ns)
     - (+0.054)
     - +0.172 (+0.072)
   * - Functional hold, fast (ns)
     - +0.078 (+0.046)
     - +0.070 (+0.049)
   * - Shift hold, slow, typical and fast (ns)
     - (+0.054, -0.023, -0.145)
     - +0.172, not written, +0.070 (+0.072, +0.117, +0.049)
   * - Hold buffers, functional and shift
     - 1,438 and none
     - 334 and 3
   * - Slew, capacitance and fanout violations at slow
     - (3, 0, 0)
     - 0, 0, 1 (0, 0, 1)
   * - The same at fast
     - (0, 0, 0)
     - 0, 0, 1 (0, 0, 1)
   * - The same at typical
     - (0, 0, 0)
     - not written (0, 0, 1)
   * - Overflow
     - none
     - none

The one fanout violation is ``place30853/X``, which drives 8 cells and an antenna diode that the stage's antenna repair placed afterwards. The timer counts the diode and sign-off does not, so since commit be90713 the stage counts fanout with diodes aside. On this database that count is 0 at both corners, and with the limit set to 7 in a scratch session it counted all 2,819 of the timer's violations. The stage figure above is the timer's count.

Routing gate
------------

flow/route_gate.tcl replaces the setup floor of -1.5 ns. It refused full-3's global-route figures::

   detailed routing not started, from build/scratch/full3_gr_figures.txt:
     setup_wns_slow_ns -1.257 (needs >= -0.05)
     overflow_regions missing
     hold_wns_slow_ns missing
     ...

It refused this run's figures for setup (-1.241 ns) and for the fanout count written before be90713. It also refused tests/cases/route_gate/shift_hold_miss.txt (``shift_hold_fast_ns -0.074 (needs >= 0)``) and passed tests/cases/route_gate/clean.txt, which differs from it in that figure only.

What was not run
----------------

Detailed routing, extraction and sign-off were not run on this database, so the margins and the clock layers are not yet confirmed against extracted wires. The typical corner is not in the stage's figures, because the flow loads slow and fast views only. The clock stage still repairs hold in the functional mode only. Setup stays 1.19 ns short of the gate.
