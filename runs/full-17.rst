full-17: antenna diodes at the SRAM macros
==========================================

Release 1.3's GDS (flow run ``full-16``), built from a clean checkout of adb10c8, breaks the antenna rule on two nets when it is read with the kit's antenna deck made strict, so that a driver or diode counts only from the metal that joins it (design review DR-53):

.. code-block:: text

   u_coef_store.g_table[0].u_r.u_macro/A_BIST_ADDR[7]   253 on Metal4, against 200
   u_coef_store.g_table[1].u_r.u_macro/A_ADDR[6]        229 on Metal3, against 200

check_antennas passed on both, since it takes a macro pin's gate and metal from the LEF and not the macro's inner wire. The flow now gives every SRAM macro input and every gate that a macro output drives a diode of its own (flow/macro_diodes.tcl, flow/macro_diode_room.tcl; specification, Routing and ECO), and ``make antenna-strict`` runs the strict deck on the GDS as an own check. full-17 lays the block out again with that flow, on 8 threads up to global routing and on 14 threads for detailed routing and the ECO. The RTL is release 1.3's.

Placement of the diodes
-----------------------

Each of the first attempts stopped on a check of the diodes and was started again with its fix, in the same clone:

- Placed on free sites only after the cells (a trial on the placement of release 1.3's inputs at adb10c8), 349 pins and gates found no free site within reach, where the registers crowd table A's R macro. The data-input diodes therefore go in before global placement and stay fixed.
- 0bcc171, detailed placement: three of table B's read registers had no free site within 10 um of their centres, since a scan flop is wide. Reach is now measured to the gate's cell.
- 0235dfa, detailed placement: global placement's own buffers and the tie split had left 856 diodes on the driver's side of their nets. Spare diodes now move back to a pin or gate within reach that lacks one.
- 4b98d05, clock stage: the diodes of ``A_BIST_CLK`` were on the clock nets before the tree was built, and a delay cell with only a diode below it stopped the stage. Both macro clock inputs now get their diodes in the global-route stage, on the tree's leaf nets (ac82e80).
- ac82e80, global route: one of table B's read registers had no free site within reach after the clock stage's repairs. Such a gate now gets room first (013b255).
- 013b255, global route, after the last repairs: table B's R macro's ``A_BIST_CLK`` had no free site within 30 um. The movable cell nearest such a pin now gets room beside it (2e47974).

Synthesis, floorplan and power grid were copied from a build of adb10c8 in an empty ``build/``, with the same inputs. Placement and the clock stage were built at ac82e80, whose inputs for them equal the head's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Figures
   * - Global placement
     - ac82e80
     - 1,424 data-input diodes placed before the cells; afterwards 855 spares moved back and 328 tie cells left without a load removed; farthest diode 23.1 um from its pin; utilization 50.56%; setup -0.177 ns on estimates (640 s)
   * - Detailed placement
     - ac82e80
     - 320 diodes beside the gates behind the macros, farthest 2.5 um from its gate; setup -0.098 ns on a chain of 33 rebuffer cells that the clock stage removes (120 s)
   * - Clock stage
     - ac82e80
     - setup +0.151 ns, hold +0.050 ns, utilization 52.82% (1,068 s)
   * - Global route
     - 2e47974
     - setup +0.221 ns, hold +0.073 ns (both modes at the fast corner), no layer overflow, one 2-D edge over; 202 spares moved back and 15 diodes added before the first route (room made beside one read register), 1 moved back and 3 added after the last repairs; 1,813 diodes in all, the farthest 24.2 um from its macro pin and 10.0 um from its gate; no slew, capacitance or fanout violation; utilization 53.38% (845 s)
   * - Detailed route
     - 2e47974, 14 threads
     - 0 router violations (31,986 after the first route); the router's antenna check then found 42 nets and 3 nets in two rounds, which took 53 and 3 diodes, and none after; 1,869 diodes in all; setup -0.024 ns and hold -0.124 ns on its extraction (2,582 s)
   * - ECO
     - 2e47974, 14 threads
     - round 1: 73 cells new or resized, no macro diode missing, 250 nets routed again with 0 violations; setup +0.066 ns, hold +0.039 ns, worst clock-network pin 130 ps at the typical corner, every target met, round 1 kept (1,693 s)
   * - Final
     - 2e47974
     - setup +0.066 ns, hold +0.039 ns, utilization 53.42%, cell area 1.434 mm2 (125 s)

The pictures are full17_global_route.png and full17_final.png, and full17_excerpts.txt holds the stage figures, the ECO record and the diode lines of the logs.

Sign-off of full-17 (release 1.4)
---------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran at 655fd19, whose flow inputs equal 2e47974's, on this build. It gave SIGNOFF PASS with 28 checks passed, and every own check passed. ``signoff run signoff/mimo_det.toml --release`` on the same build, from a second clone at 655fd19, gave SIGNOFF PASS with 29 checks passed (record 17 of 17 against release 1.3's figures). Lines from the reports:

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.065913 ns (at least 0), g_lane[1].u_lane.far_table[105]$_DFF_P_/Q to g_lane[1].u_lane.u_third_children.slice_select[3]$_DFF_P_/D
   hold/func/fast_1p32V_m40C  | 0.038783 ns (at least 0), u_chan_prep.g_field[11].value[10]$_DFF_P_/Q to u_table_ctrl.read_q[2]$_SDFF_PP0_/SCD
   port_skew/func/slow_1p08V_125C/core_clk | 0.31276 ns (at most 0.5), u_coef_store.bist_rdata[63]$_DFF_P_/CLK at 3.216, mean 2.903; 0 of 507 port registers over
   power_idle_pct     4.84  limit <= 15  met
   power_half_pct    53.70  limit <= 55  met
   gated_flops_pct   99.73  limit >= 90  met
   power_full_mw    28.917
   utilization 53.42 %, band 52.0 to 56.0 %  met

The strict antenna check (``scripts/antenna_strict.sh`` as of ac82e80, on full-17's final GDS of 2e47974, 1,469 s) passed: it flagged one gate pair at (1,627.88, 1,524 to 1,526) um, over 200 from Metal3 with a highest ratio of 202.4, which stands below 220, and nothing over 220. The same check ran again as ``make antenna-strict`` inside ``make signoff`` and gave the same result. A first attempt in a copy of the build, without ``ECO=0`` and at the default thread count, started the detailed route again and was stopped.

What was not run
----------------

full-17 was routed once, on 14 threads, and not a second time. The stages up to global routing repeat exactly on 8 threads; the detailed route repeats only at its thread count.
