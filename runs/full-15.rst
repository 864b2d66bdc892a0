full-15 and full-16: the layout of the core-reset and 256-QAM repairs
=====================================================================

Commit 745b8d1 changes the RTL in two places (design review DR-5 and DR-50). ``table_ctrl`` takes no command request once the second stage of the core reset synchronizer has asserted, and the rotation narrows z0 to 14 bits, with the lanes' level 3 and 4 centre term summed in 19 bits and saturated to 18. The block was laid out again from an empty ``build/``. Two flow runs were built side by side on 8 threads each: full-15 with the flow as it was, and full-16 with the rotation's product gate held back by one short delay cell. Both share the stages up to detailed placement, which full-16 copied from full-15.

The ECO now keeps its best round rather than its last (57b8f59, DR-51). On full-14 the third round had read -0.004 ns against +0.027 ns after the second.

full-15: the W rows into the rotation's products
------------------------------------------------

The new netlist (123,712 cells after synthesis, 9,672 flops with the pass-through) placed with +0.290 ns at detailed placement. After the clock tree setup was +0.114 ns, and at global routing +0.017 ns, with no overflow. The four endpoints under the stage's +0.25 ns aim were all in row 1 of the rotation's products:

.. code-block:: text

   u_rotate.g_row[1].sum_q[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.09    9.07    0.02 (MET)
   u_rotate.g_row[1].sum_q[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.11    9.09    0.02 (MET)
   u_rotate.g_row[1].carry_q[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.10    9.01    0.09 (MET)
   u_rotate.g_row[1].carry_q[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.10    8.98    0.12 (MET)

The worst path starts at ``u_coef_store.w_row1[7]``, clocked at 3.53 ns through the unit gate of ``coef_store``, its two delay cells, the ``w_select`` gate and five buffer levels, and ends at a product register clocked at 2.94 ns. The product logic takes 5.54 ns, mostly sg13g2_xor2_1 and sg13g2_xnor2_1 cells, which have no stronger size, so the stage's sizing repairs stopped there. The product registers launch only into the final add of the rotation, which had +0.29 ns (``u_rotate.z1_re[7]``).

Fix (47c9ebe): the clock stage's gate leads take a negative entry for ``u_rotate.u_product_gate``, which holds the product registers back by one short delay cell (0.2 ns). full-16 was built with it from full-15's detailed placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - full-15 (57b8f59)
     - full-16 (47c9ebe)
   * - Detailed placement
     - +0.290 ns
     - the same stage (copied)
   * - Clock stage
     - +0.114 ns, hold +0.050 ns (953 s)
     - +0.225 ns, hold +0.050 ns (1,121 s)
   * - Global route
     - +0.017 ns, hold +0.071 ns, no overflow (930 s)
     - +0.192 ns, hold +0.091 ns, no layer overflow, two 2-D edges over by one track (924 s)
   * - Detailed route, extracted
     - +0.015 ns, hold -0.025 ns, 0 violations (4,647 s)
     - -0.068 ns, hold -0.005 ns, 0 violations (3,791 s)
   * - ECO rounds, extracted (setup, hold, worst clock-network pin at the typical corner)
     - round 1: +0.127 ns, +0.037 ns, 146 ps; round 2: +0.138 ns, +0.053 ns, 148 ps; stopped in round 3
     - round 1: +0.068 ns, +0.010 ns, 135 ps; every target met, round 1 kept (1,844 s)
   * - Sign-off
     - not run (stopped in the ECO)
     - SIGNOFF PASS, 28 checks, every own check passing (setup +0.068 ns, hold +0.010 ns); ``--release`` SIGNOFF PASS, 29 checks
   * - Cell area, utilization (final)
     - 1.421 mm2, 53.07% (detailed route)
     - 1.423 mm2, 53.11%

Global routing read full-16 0.175 ns better than full-15, and detailed routing read it 0.083 ns worse. full-15's detailed route lost nothing on the rotation's products, which ended at +0.03 ns, with the lanes' third children at +0.02 ns. full-16's worst path after detailed routing was the memory-test read-back, ``u_coef_store.bist_show_q[0]`` into ``u_coef_store.bist_rdata[49]`` (-0.07 ns). Its select fans out over about 1.4 mm through a chain of placement buffers, and its launch clock runs through the two delay cells that the clock stage moved ahead of ``u_coef_store.u_strobe_gate`` (design review DR-48), 0.93 ns after the read-back register's clock. The ECO's first round brought it above +0.068 ns.

Sign-off of full-16
-------------------

``make signoff SIGNOFF_ARGS=--record`` ran at 0b04de4, whose RTL and flow inputs equal 47c9ebe's and whose testbench holds the ``boundary_cases`` run. It gave SIGNOFF PASS with 28 checks passed, and every own check passed. ``signoff run signoff/mimo_det.toml --release`` on the same build, from a second clone at 0b04de4, gave SIGNOFF PASS with 29 checks passed. Lines from the report:

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.06767 ns (at least 0), g_lane[0].u_lane.u_pair_children.slice_select[26]$_DFF_P_/Q to g_lane[0].u_lane.u_pair_children.rounded[3][12]$_DFF
   hold/func/fast_1p32V_m40C  | 0.01005 ns (at least 0), u_chan_prep.g_field[9].value[2]$_DFF_P_/Q to u_coef_store.bist_rdata[2]$_DFF_P_/SCD
   port_skew/func/slow_1p08V_125C/core_clk | 0.33952 ns (at most 0.5), u_coef_store.bist_rdata[30]$_DFF_P_/CLK at 3.222, mean 2.883; 0 of 509 port registers over
   power_idle_pct     4.85  limit <= 15  met
   power_half_pct    53.71  limit <= 55  met
   gated_flops_pct   99.73  limit >= 90  met
   power_full_mw    28.705

The worst clock-network pin reads 135 ps at the typical corner (``u_chan_prep.g_output_gate[4]``'s clock pin) and 88 ps at register and macro clock pins. The mutant check passed with the same two control survivors as full-14 (``regs_reset_q`` held at 0 in ``cmd_ack``'s clear, and ``u_chan_prep.u_setup_gate``'s enable held at 1). The layout picture is full16_final.png, and full16_excerpts.txt holds excerpts of the stages, the ECO and both sign-off runs.

What was not run
----------------

full-15 was stopped in its third ECO round to give full-16's sign-off the cores, so it has no final stage and no sign-off. Its detailed-route database is pictured in full15_detail_route.png, and full15_excerpts.txt holds excerpts of its clock stage, global route, detailed route and ECO rounds. Neither run was routed a second time, and the two differ in the clock stage, so they are not two routings of one commit.
