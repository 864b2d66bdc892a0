clock-review: the review's clock findings on full-3's placement
===============================================================

These runs took up rows DR-16 to DR-20 of the design review on the ``detail_place`` database of flow run ``full-3``, as ``clock-trial`` did, with flow/clock_tree.tcl run alone from a scratch script on 3 threads. The session read the flow platform's Liberty, so latencies here sit about 0.12 ns later than in ``clock-trial`` and its figures are not compared one to one. Trial 1 had the changes for DR-17, DR-19 and DR-20, trial 2 added a first form of the register clock rule, and trial 3 holds all five fixes as committed. The tree alone took 225 s in trial 1 and 320 s in trial 3, where the enable check and the crossing reads add about 95 s.

What changed
------------

The two cells that measure the delay steps are taken out again, so the byte gate of ``u_axil_regs.g_stage[1].g_byte[3]`` is balanced like every other gate. The register clock's latest pin now sits 0.15 ns after its mean.

Group buffers below a gate are sized by span. At the typical corner the worst gate clock pin went from 0.43 to 0.21 ns (``u_chan_prep.g_output_gate[3]``). Fourteen gate clock pins remain between 150 and 210 ps, all of them bank or output gates.

Macro tap chains are rounded down, and a check after the sixth tap takes out the cell beside a buffer whose lead came out short and tops the chain up with short cells. The first version took out a long cell without the top-up and left ``g_table[0].u_w0`` 0.87 ns ahead, which is why the top-up is there.

Where a unit gate's enable has less than 0.3 ns, the ungated heads that launch it give back delay cells. This acted on the lane heads only::

    g_lane\[1\].u_lane.u_third_gate.u_cell enable -0.658 ns: head core_clk_ungated_g_lane_1__u_lane43708 gives back 1.007 ns, setup into it allowed 2.659 ns
    g_lane\[0\].u_lane.u_fourth_gate.u_cell enable 0.141 ns: head core_clk_ungated_g_lane_0__u_lane43704 gives back 0.598 ns, setup into it allowed 2.773 ns

The enables of the ``chan_prep`` and ``ingress`` unit gates start from registers on heads with no delay cell, so they kept -0.164 and -0.115 ns before repair.

The register clock's chain first matches the slow mean, and then the worst of the four crossing hold slacks decides the rest::

    register clock: crossings hold_in_slow -0.407469 hold_in_fast -0.288322 setup_in 1.522393 hold_out_slow 0.000475 hold_out_fast -0.024414 setup_out 3.283200, fast ratio 0.43, added 0.200 ns for a worst hold of -0.207 ns
    register clock: crossings after hold_in_slow -0.170084 hold_in_fast -0.197941 setup_in 1.260020 hold_out_slow -0.261897 hold_out_fast -0.124309 setup_out 3.520585

Hold from the core into the register clock had no room at all, so no delay could take both directions to zero. Trial 2 split the fast corner's shortfall evenly instead and added 0.41 ns, which left hold into the register clock at -0.454 ns.

Figures
-------

All figures are on estimated wires, arrivals midway between early and late at the slow corner. Hold before repair is read at the fast corner once the constraints are read again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1 (DR-17, 19, 20)
     - Trial 2
     - Trial 3 (all five)
   * - Setup WNS, TNS before repair (ns)
     - -0.787, -68.9
     - -0.787, -68.1
     - -0.787, -63.0
   * - Hold WNS, TNS before repair (ns)
     - -0.339, -111.7
     - -0.339, -91.5
     - -0.341, -106.4
   * - Register tree mean less core mean, slow and fast (ns)
     - -0.134, -0.077
     - +0.299, +0.095
     - +0.120, +0.021
   * - Worst crossing hold, either way, either corner (ns)
     - -0.407
     - -0.454
     - -0.262
   * - ``A_CLK`` leads (ns)
     - 0.30 to 0.87
     - 0.30 to 0.47
     - 0.30 to 0.47
   * - ``u_third_gate`` of lane 1, ``chan_prep``, ``ingress`` enable setup (ns)
     - -0.658, -0.167, -0.118
     - -0.658, -0.167, -0.118
     - +0.362, -0.164, -0.115

Trial 2 has the lowest hold TNS although its worst crossing hold is the lowest, because the direction into the core has many more endpoints (the staging bytes into the ``chan_prep`` input bank). The rule in the script takes the worst slack and not the sum.

Clock stage
-----------

flow/clock.tcl with repair ran once at the final commit of these fixes (bf4b304), on 3 threads, in 1,147 s (``clock-trial``'s stage took 1,246 s). It ended with setup at -0.803 ns (TNS -48.2 ns) at the slow corner and hold at +0.050 ns at the fast corner. The crossings had hold of 0.583 and 0.063 ns (slow, fast) into the core and 0.197 and 0.055 ns the other way, and setup of 1.458 ns into the core. The ``A_CLK`` leads were 0.303 to 0.441 ns. Three unit gate enables still missed after repair::

    u_ingress.u_unit_gate.u_cell enable setup slack -0.106 ns
    g_lane\[1\].u_lane.u_pair_gate.u_cell enable setup slack -0.045 ns
    u_chan_prep.u_unit_gate.u_cell enable setup slack -0.005 ns

The pair gate of lane 1 had 0.215 ns before repair, so the repair itself cost it 0.26 ns.

Power activity
--------------

The power script stopped on trial 9 of ``clock-trial`` with ``stoll`` in ``read_vcd``. scripts/power/vcd_pins.py now renames every identifier that begins with ``#``. Trial 9's three replays, with ``to_ns`` given back an identifier ``#<!`` as Verilator had written it, stop the script with the old version (``Error: power_ratio.tcl, 356 stoll``), and with the new one 619 identifiers are renamed and the script runs: idle 3.573 mW, half 16.684 mW and full load 29.143 mW, so idle is 12.26% and half load 57.25% of full load. The rewrite of the body adds 5 to 16 s a run.

Not done or open
----------------

- The control registers moved behind their unit gates on main while these runs went on (flat synthesis: 55 free-running flops instead of 219). No placement or tree of that netlist was made in time, so idle is only estimated, in the specification under Clock trees, Ungated registers.
- The trees of these trials were not measured for power. On the per-cell figures of ``clock-trial`` (7.2 uW for the long cell and 4.1 uW for the short one at idle), the cells that the enable check took out and the register clock's added short cell take about 20 uW off the always-on part. The change in the macro chains was not counted.
- The clock stage with repair ran once. The enables of ``ingress``, lane 1's pair gate and ``chan_prep`` still miss after it (DR-16 stays open).
- Nothing here was routed or extracted, and sign-off was not run.
