full-11 and full-12: margins for a second routing
=================================================

Release 1.2 (full-10) met sign-off with setup +0.036 ns, its worst clock-network pin at 134 ps against the own clock report's 150 ps, and half load at 54.86% of full load against 55%. A rebuild of commit 3291883 on a second machine, at the same 8 threads, gave the same global route and a different detailed route: setup -0.150 ns after detailed routing against -0.121 ns, and after the ECO's three rounds +0.058 ns, a clock-network pin at 149 ps and half load at 54.90%. Stages up to global routing repeat exactly, and detailed routing does not. This record gives the cause of each thin margin, the trials that judged the fixes, and the two routings of the release candidate.

Setup
-----

On full-10 the lanes' paths met at detailed placement by +0.265 ns with ideal clocks (repair margin 0.3 ns), and read +0.008 ns after the clock tree. The tree costs each lane path about 0.25 ns through its 5% on-chip variation: both ends of a path diverge at the unit's trunk tap about 1 ns into the tree, and the registers sit 2.8 to 3.3 ns in. For example ``g_lane[1].u_lane.far_table[32]`` launches at 3.02 ns (late) into ``u_third_children.rounded[1][13]``, which captures at 2.77 ns (early). The repairs after the tree and at global routing then stopped at 0 ns, and detailed routing with extraction took another 0.14 ns (full-10: +0.022 ns at global routing, -0.121 ns after detailed routing). On full-10's detailed route, 109 endpoints lay under +0.15 ns, all in the lanes' add-and-compare paths (``far_table`` to the children's ``rounded`` and ``slice_select``, ``third_distance`` to ``prepare_child_sum`` and ``third_payload``, ``u_level_two.first_increment`` to ``zero_distance``).

The repairs after the tree and at global routing now end with a sizing-only repair that aims 0.25 ns above 0 (flow/clock.tcl, flow/global_route.tcl, commit 6c273de). Given to a repair that may buffer, the margin strung rebuffer chains on two unit gates' enables, and their removal left -0.158 ns after the tree (trial T1). Sizing alone lifted the lanes without that.

Synthesis was looked at too. ABC's area recovery relaxes every path up to its own critical path, which it reads at 5.99 ns (``u_third_children.rounded`` through the square into the row sum), so the lanes' adders come out as chains of about 20 gates. Prefix adders (Sklansky, Han-Carlson, Kogge-Stone carry maps) gave the same depth after ABC, and a delay target (``&nf -D``) below ABC's own best delay changes nothing. No synthesis change was taken.

Clock network
-------------

The ECO surveyed the clock network at the typical corner in its first round only, and its later rounds' reroutes moved clock wires with no round left to see them. Every round now surveys its source's extraction at 130 ps and edits the listed nets ahead of its own repairs, records the worst pin after its route, and the next round runs where setup is under +0.055 ns, hold under 0, or a net under a buffer still has a pin over 140 ps (flow/eco.tcl, commit 6c273de). An independent review of the change found two faults before it was built (a next round on pins that no round can change, and clock edits in later rounds without the port trim); both were fixed first (design review DR-39 to DR-43).

Half-load power
---------------

The bench runs half load at full load's spacing on every other tone, so what a tone costs falls out of the ratio. The fixed share (2 x half - full, 2.843 mW on full-10, 9.73% of full load) is spent in every run by the always-on trunk (1.414 mW, of which 0.70 mW are the heads and leaves of the ungated registers) and the 55 ungated flops (0.284 mW), and at half load by about 0.30 mW of flop power above the line from idle to full. About 0.25 mW of that comes from how the power tool weights a clock edge by the registers' average data state, which the locked measurement fixes. Twenty-nine control flops therefore move behind four clock gates of their own (commit ab38bc3, design review DR-44 to DR-46), which full-10's per-cell power puts at 1.40 mW idle and half load at 53.7% of 28.59 mW. An independent review found the change equivalent at the ports and asked for the new enables' slack, since several start at ports, to be read on the first build.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Built from
     - Result
   * - T1
     - full-10's placement; the repairs after the tree with a margin of 0.25 ns and buffering, at global routing 0.15 ns
     - after the tree -0.158 ns on ``u_chan_prep.u_unit_gate``'s enable from ``bist_en``, once 55 rebuffer cells were taken out again; stopped in global routing (-0.219 ns there)
   * - T2
     - full-10's placement on 6 threads; sizing-only margins of 0.25 ns after the tree and 0.15 ns at global routing
     - after the tree +0.137 ns (full-10: +0.008 ns); global route +0.068 ns, no overflow, hold +0.054 ns, with the lanes at +0.15 ns and the stage's worst on the enables of ``u_table_ctrl.u_entry_gate`` and ``u_chan_prep.u_unit_gate`` from ``bist_en`` (full-10: +0.022 ns on the lanes). On full-10 those two enables read +0.287 and +0.319 ns once routed and extracted
   * - T3
     - full-10's detailed route; the ECO of 6c273de on 8 threads
     - rounds at -0.111, -0.041 and +0.059 ns extracted (full-10: -0.103, 0.000, +0.036 ns); five clock nets changed in the first round, none later; the worst clock-network pin at 127 ps after every round; hold +0.051 ns; no router violation

full-11 and full-12
-------------------

full-11 is ``make global_route`` and ``make detail_route`` on 8 threads from an empty ``build/`` at 6c273de, with the RTL of release 1.2. Its stages up to detailed placement equal full-10's, figure for figure. full-12 is the same at ab38bc3, the first commit with the four control gates; its routing gate refused detailed routing.

.. list-table:: Stage figures (slow corner)
   :header-rows: 1

   * - Stage
     - full-10
     - full-11
     - full-12
   * - Detailed placement: setup
     - +0.265 ns
     - +0.265 ns
     - +0.262 ns
   * - Clock stage: setup
     - +0.008 ns
     - +0.137 ns
     - -0.125 ns (``u_ingress.u_control_gate``)
   * - Global route: setup, hold, overflow
     - +0.022 ns, +0.075 ns, 0
     - +0.063 ns, +0.050 ns, 0
     - -0.081 ns, +0.059 ns, 0
   * - Global route: worst lane endpoint
     - +0.022 ns
     - +0.15 ns (``g_lane[0].u_lane.u_third_children.rounded[1][13]``)
     - +0.20 ns
   * - Detailed route: setup and hold extracted
     - -0.121 ns, -0.001 ns
     - -0.053 ns, -0.035 ns
     - not run (routing gate)

On full-11 the worst endpoints after detailed routing are no longer in the lanes. Two clock-gate enables lead: ``u_table_ctrl.u_entry_gate`` at -0.05 ns from ``u_axil_regs.cmd_req`` (a hold buffer of 0.68 ns and a sg13g2_nor2b_1 driving 0.06 pF at 0.83 ns of slew), and ``u_chan_prep.u_unit_gate`` at -0.02 ns from ``bist_en``. The lanes start at +0.02 ns (``g_lane[1].u_lane.u_third_children.rounded[1][13]``), against -0.121 ns on full-10. Detailed routing took 3,425 s.

On full-12 the new control gate of ``ingress`` read -0.081 ns at the global route, on its enable from ``bist_en`` at the north pins through ``sc_ready``'s next value to the west edge, and the chan_prep unit gate -0.01 ns. The control gates of ``table_ctrl`` and ``coef_store`` read +0.08 and +0.14 ns. The worst port register moved to ``u_ingress.in_sample[47]`` at -0.277 ns. The credits and ``sc_ready`` therefore went back to the free clock (c2a501a, design review DR-45).

full-13 and full-14
-------------------

full-13 is the first build at c2a501a (three control gates, ``ingress`` on the free clock again, and the ECO's first round with buffering). Its placement repair strung a chain of 17 sg13g2_buf_1 rebuffer cells into ``g_lane[1].u_lane.third_row_sum[11]`` (-0.080 ns after detailed placement), which the clock stage took out again, and the clock stage read -0.890 ns at ``u_table_ctrl.u_control_gate`` from ``mac_slot``, -0.52 ns at ``u_chan_prep.u_unit_gate``, -0.44 ns at ``u_table_ctrl.u_entry_gate`` and -0.14 ns at ``u_coef_store.u_strobe_gate``. The input delays count from the mean register, 3.53 ns into the tree there, while ``u_table_ctrl``'s tap reaches its gate at 0.56 ns, so ``mac_slot`` had 0.6 ns from the pin to the gate. The build was stopped in global routing.

The clock stage now moves delay cells from below such a gate to ahead of its clock pin (818792e, with the review's fixes in 110741d, design review DR-48 and DR-49). full-14 is the build at 110741d, with all four control gates. Its clock stage moved two long cells (1.166 ns) ahead of ``u_table_ctrl.u_entry_gate``, ``u_table_ctrl.u_control_gate``, ``u_ingress.u_control_gate`` and ``u_coef_store.u_strobe_gate``, one (0.583 ns) ahead of ``u_chan_prep.u_unit_gate``, whose chain held no more, and of each lane's phase gate and third gate, and two short cells ahead of ``u_ingress.u_unit_gate``. The registers below each of them moved by -0.011 to +0.033 ns in the estimate.

.. list-table:: Stage figures of full-14 (slow corner)
   :header-rows: 1

   * - Stage
     - full-14
     - full-11
   * - Detailed placement: setup
     - +0.262 ns
     - +0.265 ns
   * - Clock stage: setup
     - +0.218 ns (``g_lane[0].u_lane.prepare_child_sum[62]``)
     - +0.137 ns
   * - Global route: setup, hold, overflow
     - +0.147 ns, +0.086 ns, 0 (673 s)
     - +0.063 ns, +0.050 ns, 0
   * - Global route: worst port register
     - -0.257 ns (``u_ingress.in_sample[47]``)
     - +0.434 ns (``u_coef_store.bist_rdata[38]``)

full-14's global route meets the aim of +0.1 ns. Its detailed routing ran on 8 threads (3,604 s) and, in a second routing (full-14b) that started from a copy of full-14's stages up to global routing, on 6 threads (4,429 s, beside the first).

.. list-table:: Detailed route (slow corner, extracted)
   :header-rows: 1

   * - Figure
     - full-14 (8 threads)
     - full-14b (6 threads)
     - full-11
     - full-10
   * - Setup, TNS
     - -0.023 ns, -0.032 ns
     - -0.023 ns, -0.032 ns
     - -0.053 ns, -0.068 ns
     - -0.121 ns, -0.573 ns
   * - Hold
     - -0.123 ns
     - -0.123 ns
     - -0.035 ns
     - -0.001 ns
   * - Router violations left
     - 8
     - 8
     - 0
     - 0

The two detailed routes are the same: their SPEF files differ in the date line only, and their violation reports are identical. On this machine the detailed router gives one result at 6 and at 8 threads, so full-14b does not give a second routing in the sense of the rebuild of 3291883 on a second machine, whose detailed route differed from full-10's at the same 8 threads.

Both left eight Metal4 shorts at the north edge of table B's R macro (``u_coef_store.g_table[1].u_r.u_macro``), all on the net from ``load_slew34396`` to its ``A_DIN[17]``, against the macro's obstruction and a VSS stripe. The ECO's router, which starts from the existing wires, still had two of them after 57 iterations, and the ECO was stopped. It now takes the wires off every net that its source stage left with router violations, so that they are routed afresh (3a5ff10), and the ECO of both routings was started again from their detailed routes at that commit. Routed afresh, the net still had two shorts at the same edge after 57 of the router's iterations (full-14's ECO, first round), so the wires are not the cause. The access to ``A_DIN[17]`` puts a Metal4 shape 0.485 um into the macro, against its obstruction. The shorts were not seen on any earlier build.


Trial T4 ran the ECO of c2a501a (every round aiming at +0.2 ns with buffering) on full-11's detailed route (-0.053 ns, hold -0.035 ns), on 6 threads beside the release candidate. Its first round read +0.041 ns of setup and -0.056 ns of hold (TNS -0.63 ns) on its extraction, against +0.203 and +0.050 ns in its session; the clock edits ahead of the repairs had taken setup to -0.162 ns and hold to -0.022 ns, and the worst clock-network pin read 129 ps. The trial was stopped in its second round to give the release candidate the cores.

Power at the clock stage
------------------------

``make power-cts`` replays the bench's three runs on a clock stage's netlist with wires estimated from placement. On full-14's clock stage it gives idle 4.71% and half load 53.70% of 26.058 mW, with 99.72% of the flops behind gates. On full-10's clock stage, in a clone at 3291883, it gives 54.75% of 26.528 mW, against 54.86% of 29.231 mW once routed, so routing added 0.11 points there.

.. list-table:: ``make power-cts`` (detector, typical corner, placement wires)
   :header-rows: 1

   * - Run
     - full-10 tree / ungated / total (mW)
     - full-14 tree / ungated / total (mW)
   * - idle
     - 1.162 / 0.285 / 1.827
     - 0.779 / 0.098 / 1.228
   * - half
     - 3.475 / 0.285 / 14.525
     - 3.130 / 0.098 / 13.993
   * - full
     - 5.787 / 0.289 / 26.528
     - 5.480 / 0.098 / 26.058

The fixed share (2 x half - full) falls from 2.522 mW (9.51%) to 1.928 mW (7.40%) at this stage. The routed figures come from full-14's own ``make power-ratio``.

.. image:: full14_detail_route.png
   :alt: full-14, detailed route

The picture is the flow's picture of full-14's detailed-route database (flow/picture.tcl), reduced by scripts/png_palette.py. Short excerpts of full-14's clock stage, global route, detailed route, its violation report and the clock-stage power runs are in full14_excerpts.txt.

ECO of full-14
--------------

The ECO at 9329661 closes Metal4 in a band 0.6 um deep inside each R macro's pin edge before it routes, and with it the router cleared the shorts on the net to ``A_DIN[17]`` and ended every round with no violation. full-14b's first round gave the same figures as full-14's on 6 threads.

.. list-table:: ECO rounds of full-14 (extracted, slow corner; clock network at the typical corner)
   :header-rows: 1

   * - Round
     - Setup
     - Hold
     - Cells changed, nets rerouted
     - Worst clock-network pin
   * - before
     - -0.023 ns
     - -0.123 ns
     -
     -
   * - 1
     - +0.008 ns
     - +0.012 ns
     - 90, 292
     - 139 ps (three nets strengthened ahead of the round)
   * - 2
     - +0.027 ns
     - +0.037 ns
     - 49, 142
     - 117 ps
   * - 3
     - -0.004 ns
     - +0.051 ns
     - 5, 46
     - 117 ps

The second round ended under +0.055 ns, so setup did not reach +0.05 ns within two rounds on this candidate, and the third round ran. It ended at -0.004 ns on ``g_lane[0].u_lane.u_fourth_children.rounded[3][13]``, which had read +0.05 ns after the second round, and, as the ECO keeps its last round, the final database misses setup by 4 ps. This is the listed weakness of a third round that ends worse than the second. After the second round the worst endpoint is ``u_coef_store.bist_rdata[34]``'s register input (+0.03 ns), at the end of the memory-test read-back AND-OR that crosses up to 1.5 mm from the R row, where the ECO cannot add repeaters on extracted wires. The next lane endpoint is ``g_lane[0].u_lane.u_fourth_children.rounded[3][13]`` at +0.05 ns, and every other endpoint is at +0.14 ns or more.

Own checks of full-14
---------------------

``make signoff SIGNOFF_ARGS=--record`` ran on full-14's final database, which misses setup by 4 ps, to read the routed figures. Sign-off gave **SIGNOFF FAIL** with slack as the only failed check (41 of 42 items; setup -0.004184 ns at the slow corner, hold +0.050794 ns), 27 checks passed and power 35.18 mW on the workload. Its record was written in the build's clone only, not in this repository. All seven own checks passed: utilization 53.00%, clock-report, views, topmetal2, scan-shift, reset-xprop and power-ratio.

.. list-table:: ``make power-ratio`` (detector, typical corner, extracted wires)
   :header-rows: 1

   * - Run
     - full-10 (mW)
     - full-14 (mW)
   * - idle
     - 2.119 (7.25%)
     - 1.438 (5.01%)
   * - half
     - 16.037 (54.86%)
     - 15.445 (53.78%)
   * - full
     - 29.231
     - 28.719

The fixed share falls from 2.843 mW (9.73%) to 2.171 mW (7.56%), and 9,426 of 9,452 flops (99.72%) sit behind gates. The clock report reads the worst clock-network pin at 117 ps at the typical corner (``u_coef_store.g_capture_gate[1]``'s clock pin, both modes) and 89 ps at register and macro clock pins. The mutant check passed, with two surviving mutants in control logic noted: ``regs_reset_q`` held at 0 in the acknowledge clear of ``u_table_ctrl.cmd_ack`` (rtl/table_ctrl.sv, line 92), the term that the review of the control gates found redundant, and ``u_chan_prep.u_setup_gate``'s enable held at 1. The locked testbench cannot be extended, so both are listed.

.. image:: full14_final.png
   :alt: full-14, final database

full14_final.png is the flow's picture of full-14's final database, full11_detail_route.png that of full-11's detailed route and t3_eco.png that of trial T3's ECO database (flow/picture.tcl, reduced by scripts/png_palette.py). Excerpts of full-14's ECO rounds, final stage, sign-off and own checks, of full-11's detailed route and of trial T3's ECO are in full14_eco_signoff_excerpts.txt. The sign-off miss stands in signoff/pending with its figure.

Not run yet
-----------

- full-14b's ECO after its first round, its final stage and sign-off, and ``--release``.
- A candidate that meets setup by +0.05 ns within two ECO rounds.
