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
     - a clean run, see below
     - see below
     - see below
     - see below

full-9c's ECO changed the three clock-network nets as listed above: the two sg13g2_buf_8 became sg13g2_buf_16, and the output-gate group net got a sg13g2_buf_16 halfway to its two far gates, whose centre lay 861 um from the driver. The leaf step then gave ``clock_port_24``'s six far registers (0.294 ns at the slow corner) a buffer halfway, as on full-9. Both own checks that the change could move passed: clock-report (0 pins over) and power-ratio (idle 7.25%, half load 54.86% of 29.23 mW, against 7.20% and 54.84% of 29.22 mW on full-9). The detector's tree rose from 1.402 to 1.416 mW at idle. full-9d's own checks all passed with the same clock report and power ratios (idle 7.25%, half load 54.86% of 29.231 mW), and its ``--record`` wrote runs/signoff.csv: setup +0.036454 ns, hold +0.050611 ns, power 35.689 mW, cell area 1.41927 mm2.

Not run or not updated
----------------------

- No stage before the ECO was built again for the trials; full-10's stages up to detailed routing were built from an empty ``build/``.
