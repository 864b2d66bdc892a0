full-10: the clock network at the typical corner, and the clean run
===================================================================

full-9 met sign-off, but the project's clock report failed on 5 clock-network pins over 150 ps at the typical corner, none of them a register or macro clock pin. This record gives the cause, the ECO step that was added for it, the two trials on full-9's routed database that judged it (full-9c and full-9d), and the clean run full-10.

Diagnosis
---------

The five pins lie on two nets of full-9's final database, read at the typical corner with its extraction (a session of its own):

- ``core_clk_tap_5``'s net: a sg13g2_buf_8 at (1,159, 1,176) um drives 0.231 pF, 0.212 pF of it wire, to six loads up to 528 um away: ``clock_delay_16938957/A`` (166 ps), ``u_coef_store.u_unit_gate`` (154 ps) and the antenna diode ``ANTENNA_83`` beside it (154 ps). The driver's own output read 123 ps.
- ``u_chan_prep_u_unit_gate_group_0``'s net: a sg13g2_buf_16 at x = 1,111 um drives four chan_prep output gates, two of them 835 and 876 um to the west (``g_output_gate[5]`` and ``[4]``, 155 and 156 ps). Its output read 46 ps; the wire sets the slew.

The same session with the tap's buffer made a sg13g2_buf_16 read 129 ps at the delay cell, 115 ps at the unit gate, and moved that tap's loads 30 ps earlier. The same pins read 0.74 to 0.88 of their slow-corner slew at the typical corner, so the ECO, which loads the slow and fast corners, cannot judge them at the slow corner with one bound. At 135 ps the typical corner lists three nets on full-9's routed database (the two above and the chan_prep gate drive, a sg13g2_buf_8 at 148 ps at ``u_chan_prep_u_unit_gate_group_0/A``); ``u_coef_store.read_back_clk``'s net stays just under it at 134 ps.

Fix
---

The ECO's first round lists these nets in a session at the typical corner on the routed stage's extraction (flow/eco_clock_slew.tcl), gives a smaller buffer sg13g2_buf_16 and gives a sg13g2_buf_16 a second one halfway to its far loads (flow/eco_clock.tcl). Each round counts the network's pins over 150 ps on its own extraction (``clock_pins_over_typ``). A round that ends within 10 ps of setup now goes on to the next, up to the third. Commit 500bc2b; the specification's Routing and ECO section and rows DR-36 and DR-37 of the design review give the reasons.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Built from
     - ECO rounds, setup extracted (slow)
     - Sign-off
     - Clock report (typical)
   * - full-9c
     - full-9's build up to detailed routing (copied); ECO and after with the new step and the old round rule (the scripts of 500bc2b before the 10 ps rule)
     - -0.103, 0.000 (two rounds; the second met, so the old rule stopped)
     - SIGNOFF PASS, 30 checks (record against full-8b's figures among them); setup +0.000055 ns, hold +0.051 ns, port skew 0.307 ns
     - 0 pins over 150 ps; worst 134 ps (``u_coef_store.read_back_clk``)
   * - full-9d
     - full-9c's ECO database; the third round run by hand (``ECO_ROUND=3``), then the final stage and ``make signoff SIGNOFF_ARGS=--record``
     - +0.036 (third round)
     - SIGNOFF PASS, 29 checks (record written, so not judged); setup +0.036 ns, hold +0.051 ns, port skew 0.307 ns in both modes
     - 0 pins over 150 ps; worst 134 ps
   * - full-10
     - an empty ``build/``: 0a008e9 up to detailed routing, 500bc2b from the ECO on
     - -0.103, 0.000, +0.036 (three rounds)
     - SIGNOFF PASS, 29 checks; ``--release`` SIGNOFF PASS, 30 checks; setup +0.036 ns, hold +0.051 ns, port skew 0.307 ns in both modes
     - 0 pins over 150 ps; worst 134 ps

full-9c's ECO changed the three clock-network nets as listed above: the two sg13g2_buf_8 became sg13g2_buf_16, and the output-gate group net got a sg13g2_buf_16 halfway to its two far gates, whose centre lay 861 um from the driver. The leaf step then gave ``clock_port_24``'s six far registers (0.294 ns at the slow corner) a buffer halfway, as on full-9. Both own checks that the change could move passed: clock-report (0 pins over) and power-ratio (idle 7.25%, half load 54.86% of 29.23 mW, against 7.20% and 54.84% of 29.22 mW on full-9). The detector's tree rose from 1.402 to 1.416 mW at idle. full-9d's own checks all passed with the same clock report and power ratios (idle 7.25%, half load 54.86% of 29.231 mW), and its ``--record`` wrote runs/signoff.csv: setup +0.036454 ns, hold +0.050611 ns, power 35.689 mW, cell area 1.41927 mm2.

full-10: the clean run
----------------------

full-10 is ``make detail_route`` on 8 threads in a fresh clone at 0a008e9 whose ``build/`` was an empty cache folder, followed in the same clone, once the clone had been moved to 500bc2b, by ``make signoff SIGNOFF_ARGS=--record``. The commits in between change the ECO's scripts and the specification only, so the ECO was the first stage that the second ``make`` built; its log begins at ``eco``. Every stage up to detailed routing gave the figures of full-9 (the same values in each stage's figures, and the same detailed-route SPEF apart from its date line), and the ECO, the final stage, the clock report and the picture equal full-9c's first two rounds and full-9d's third, file for file where compared (final figures, the clock report at every corner, the flow's picture, the abstract LEF).

.. list-table:: Stage figures (slow corner)
   :header-rows: 1

   * - Stage
     - full-10
     - full-9
   * - Detailed placement: setup
     - +0.265 ns (90 s)
     - +0.265 ns
   * - Global route: setup, hold, overflow, worst port register
     - the same as full-9 (1,217 s)
     - +0.022 ns, +0.075 ns, 0, +0.345 ns
   * - Detailed route: setup extracted
     - -0.121 ns (5,280 s, two other runs beside it)
     - -0.121 ns
   * - ECO: clock-network nets changed, pins over 150 ps (typical) after each round
     - 3 nets; 0, 0, 0
     - none changed; 5 pins over at the end
   * - ECO, rounds: setup extracted
     - -0.103, 0.000, +0.036 ns
     - -0.107, -0.032, +0.096 ns

Sign-off gave **SIGNOFF PASS** (29 checks passed, not applicable: frozen, rebuilt, levels, faults, record), and its ``--record`` wrote runs/signoff.csv with the same values as full-9d's: setup +0.036454 ns (slow), hold +0.050611 ns (fast, both modes), port skew 0.307 ns in both modes, clock slew at register and macro clock pins 110 ps (typical), IR drop 0.147%, power 35.69 mW on the workload, utilization 53.01%. Every own check passed: utilization, clock-report (no clock-network pin over 150 ps at the typical corner, worst 134 ps), views, topmetal2, scan-shift, reset-xprop and power-ratio (idle 7.25%, half load 54.86% of 29.231 mW, 99.42% of flops behind gates).

``signoff run signoff/mimo_det.toml --release`` ran on the same build in a folder of its own, from a second clone at 22f7dfe (whose runs/signoff.csv is full-9d's), once the final stage had been built and while full-10's own sign-off was still running. It gave **SIGNOFF PASS** (30 checks passed, not applicable: frozen, rebuilt, levels, faults), and its record check found all 17 figures within 2%.

.. image:: full10_final.png
   :alt: full-10, final database

The picture is the flow's picture of full-10's final database (flow/picture.tcl), reduced by scripts/png_palette.py. Short excerpts of full-10's ECO, sign-off, ``--release``, the clock report and the power ratios are in full10_excerpts.txt.

full-9c's final database is pictured in full9c_final.png (flow/picture.tcl, reduced by scripts/png_palette.py). full-9d's flow picture is the same file, byte for byte, as full-10's (full10_final.png). Short excerpts of both trials' ECO records, final figures, sign-off, own checks, clock report and power ratios are in full9c_full9d_excerpts.txt.

Not run or not updated
----------------------

- No stage before the ECO was built again for the trials; full-10's stages up to detailed routing were built from an empty ``build/``.
