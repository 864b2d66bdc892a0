Runs
====

One row a run of the flow that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns setup uncertainty, hold at the fast corner. Figures before the clock tree use ideal clocks and estimated wires. The layout pictures here are generated: the flow's own picture of the final stage (flow/picture.tcl), reduced to a palette by scripts/png_palette.py. The releases, and what changed between them, are in `Releases <releases.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - trial-1
     - ff6f6cc
     - detailed placement with repair
     - -0.079
     - -0.551
     - -0.288 (not repaired yet)
     - not routed
     - not routed
     - 1.210
     - `trial-1 <trial-1.rst>`_
   * - route-trial
     - scratch copy of the flow
     - detailed route, then sign-off timing only
     - -3.085 (sign-off, extracted)
     - -588.5 (1,385 endpoints)
     - -0.034
     - none
     - 0
     - 1.423
     - `route-trial <route-trial.rst>`_
   * - full-1
     - dad0b07
     - clock trees and repair (global routing not finished)
     - -0.813
     - -78.19
     - +0.050
     - not routed
     - not routed
     - 1.415
     - `full-1 <full-1.rst>`_
   * - full-2
     - e2fd004 placement, e711961 flow
     - routed, fill, GDS, whole ``make signoff``
     - -0.875 (sign-off, extracted)
     - -86.82 (375 endpoints)
     - -0.016
     - none
     - 0 (router and deck)
     - 1.516
     - `full-2 <full-2.rst>`_
   * - nf-trial
     - scratch copy, ``&nf`` synthesis
     - global route, setup repaired
     - -1.090 (global route)
     - -238.6 (384 endpoints)
     - +0.050
     - not finished
     - not routed
     - 1.429
     - `full-2 <full-2.rst>`_, What followed
   * - full-3
     - 92ffad3 RTL, 9c38169 flow (build started empty)
     - routed, ECO not finished, fill, GDS, whole ``make signoff ECO=0``
     - -1.259 (sign-off, extracted)
     - -95.6 (225 endpoints)
     - -0.046
     - none
     - 0 (router and deck)
     - 1.463
     - `full-3 <full-3.rst>`_
   * - gr-repair
     - d8bab92 flow, from full-3's clock trees
     - global routing and repair only
     - -1.241 (global route)
     - -130.6
     - +0.070 (shift mode +0.070)
     - none
     - not routed
     - 1.460
     - `gr-repair <gr-repair.rst>`_
   * - flow-io
     - 6a98394
     - detailed placement with repair
     - -0.603
     - -16.15
     - -0.283 (ideal clocks)
     - not routed
     - not routed
     - 1.300
     - `flow-io <flow-io.rst>`_
   * - clock-trial
     - 02f43e8 (clock stage only, on full-3's placement)
     - clock stage
     - -0.903 (estimated wires)
     - -35.6
     - 0.050
     - not routed
     - not routed
     - 1.355
     - `clock-trial <clock-trial.rst>`_
   * - clock-review
     - bf4b304 (clock stage only, on full-3's placement)
     - clock stage
     - -0.803 (estimated wires)
     - -48.2
     - +0.050
     - not routed
     - not routed
     - not measured
     - `clock-review <clock-review.rst>`_
   * - full-3-eco
     - 83fab78 (ECO stage on full-3's routed database)
     - ECO routed with 0 router violations, antenna rounds not finished
     - -1.012 (ECO session, before routing)
     - -64.4
     - +0.050 (ECO session)
     - four gcells on one net (incremental route)
     - 0 (router, before antenna rounds)
     - not measured
     - `full-3-eco <full-3-eco.rst>`_
   * - full-4
     - fb646e7 (synthesis at ebe96b9)
     - global route, refused by the routing gate on setup
     - -1.162 (global route)
     - -64.7
     - +0.007 (shift mode +0.007)
     - none
     - not routed
     - 1.419
     - `full-4 <full-4.rst>`_
   * - full-5
     - 745b8bc (synthesis, placement), 84ea7e2 to 9fbed5f (clock stage, global route)
     - global route six times, each refused by the routing gate; a trial of the fourth (f04e11d) outside ``make``: detailed route, ECO, fill, GDS and ``signoff run``
     - -0.313 (fourth global route); +0.139 (trial after the ECO); slack passes at sign-off
     - -2.16; 0
     - -0.045; +0.053 (trial after the ECO)
     - one gcell one track over (fourth global route)
     - 0 (trial route)
     - 1.415
     - `full-5 <full-5.rst>`_
   * - full-6a
     - b5a8f15 (synthesis, placement on the outline of full-5), efb12c6 (clock stage), efb12c6 to e094b80 (global route)
     - global route three times, each refused by the routing gate; stopped
     - +0.006 (third global route, merged parasitics)
     - 0
     - +0.009
     - one gcell one track over, between the R macros
     - not routed
     - 1.413
     - `full-6 <full-6.rst>`_
   * - full-6
     - e1034b1 (synthesis, placement on the resized outline), 7cf85ea (clock stage), c4d22c2 (global and detailed route), 1f8e70a (ECO, final), 7023930 (sign-off)
     - ``make signoff`` from a clean checkout; SIGNOFF FAIL on the core clock's port skew alone, and the same with ``--release`` (2254156)
     - -0.036 (global route, merged parasitics); -0.157 (detailed route, extracted); +0.010 (after the ECO)
     - -0.04; -0.74; 0
     - +0.077; -0.127; +0.064
     - none
     - 0
     - 1.416
     - `full-6 <full-6.rst>`_
   * - full-7
     - e1034b1 (synthesis and placement, copied from full-6's build), e4c1040 (clock stage, global route)
     - ``make signoff`` stopped at the routing gate: setup 3 ps under its -0.05 ns bar and two gcells one track over
     - -0.053 (global route, merged parasitics)
     - -0.05
     - +0.064
     - two gcells one track over, at the W channel's mouth and at x 1,469 um
     - not routed
     - 1.417
     - `full-7 <full-7.rst>`_
   * - full-7b
     - e1034b1 (synthesis and placement, copied from full-6's build), 02d40cb (clock stage, global route)
     - ``make global_route``; the routing gate's figures miss on two gcells one track over
     - +0.022 (global route, merged parasitics)
     - 0
     - +0.072
     - two gcells one track over, at the W channel's mouth and near the south edge
     - not routed
     - 1.417
     - `full-7 <full-7.rst>`_
   * - full-8
     - e1034b1 (synthesis and placement), 02d40cb (clock stage), both copied from full-7b's build; 7f0e875 (global and detailed route); 8e8d766 (ECO, final, sign-off)
     - ``make signoff``; SIGNOFF FAIL on setup (two lane-1 endpoints) and on the clocks row left in signoff/pending, with every clocks item met (port skew 0.333 ns, 0.454 ns in shift)
     - +0.022 (global route, merged parasitics); -0.121 (detailed route, extracted); -0.106 (after the ECO, sign-off)
     - 0; -0.57; -0.13
     - +0.075; -0.001; +0.050
     - none (router's final report)
     - 0
     - 1.419
     - `full-8 <full-8.rst>`_
   * - full-8b
     - full-8's build up to detailed routing; 30480cb (ECO in rounds, final), 3e3d870 (sign-off)
     - ``make signoff`` again in the same clone; SIGNOFF PASS (29 checks), own check clock-report failing on 5 clock-network pins
     - +0.096 (after the ECO's third round; sign-off +0.0963)
     - 0
     - +0.051
     - none
     - 0
     - 1.419
     - `full-8 <full-8.rst>`_
   * - full-9
     - 8e8d766 (every stage up to detailed routing, from an empty build/), 3e3d870 (ECO, final, sign-off)
     - ``make signoff`` from a clean checkout: SIGNOFF PASS (29 checks), own check clock-report failing on 5 clock-network pins; ``--release`` on the same build: SIGNOFF PASS (30 checks)
     - +0.022 (global route); -0.121 (detailed route, extracted); +0.096 (sign-off)
     - 0; -0.57; 0
     - +0.075; -0.001; +0.051
     - none (router's final report)
     - 0
     - 1.419
     - `full-9 <full-9.rst>`_
   * - full-9c
     - full-9's build up to detailed routing (copied); the ECO scripts of 500bc2b without its 10 ps round rule (ECO, final, sign-off)
     - ``make signoff`` in a clone: SIGNOFF PASS (30 checks, record against full-8b's figures among them), every own check passing, clock-report among them (no clock-network pin over 150 ps)
     - -0.103 (ECO round 1, extracted); 0.000 (round 2, extracted); +0.0001 (sign-off)
     - 0
     - +0.051
     - none
     - 0
     - 1.419
     - `full-10 <full-10.rst>`_
   * - full-9d
     - full-9c's ECO database; a third ECO round by hand, then the final stage and sign-off in the same scripts
     - ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS (29 checks), every own check passing
     - +0.036 (round 3, extracted; sign-off +0.0365)
     - 0
     - +0.051
     - none
     - 0
     - 1.419
     - `full-10 <full-10.rst>`_
   * - full-10
     - 0a008e9 (every stage up to detailed routing, from an empty build/), 500bc2b (ECO, final, sign-off)
     - ``make signoff`` from a clean checkout: SIGNOFF PASS (29 checks), every own check passing; ``--release`` on the same build: SIGNOFF PASS (30 checks)
     - +0.022 (global route); -0.121 (detailed route, extracted); +0.036 (sign-off)
     - 0; -0.57; 0
     - +0.075; -0.001; +0.051
     - none (router's final report)
     - 0
     - 1.419
     - `full-10 <full-10.rst>`_
   * - T2
     - 6c273de's clock and global-route scripts with a margin of 0.15 ns, on full-10's placement (6 threads)
     - global route
     - +0.068 (global route; lanes +0.15)
     - 0
     - +0.054
     - none
     - not routed
     - 1.417
     - `full-11 <full-11.rst>`_
   * - T3
     - 6c273de's ECO on full-10's detailed route
     - ECO, three rounds
     - -0.111, -0.041, +0.059 (ECO rounds, extracted)
     - 0
     - +0.051
     - none
     - 0
     - 1.419
     - `full-11 <full-11.rst>`_
   * - full-11
     - 6c273de, from an empty build/
     - detailed route
     - +0.063 (global route); -0.053 (detailed route, extracted)
     - 0; -0.068
     - +0.050; -0.035
     - none
     - 0
     - 1.418
     - `full-11 <full-11.rst>`_
   * - full-12
     - ab38bc3, from an empty build/
     - global route, refused by the routing gate
     - -0.081 (global route, ``u_ingress.u_control_gate``)
     - -0.091
     - +0.059
     - none
     - not routed
     - 1.416
     - `full-11 <full-11.rst>`_
   * - full-13
     - c2a501a, from an empty build/
     - clock stage, stopped
     - -0.890 (clock stage, ``u_table_ctrl.u_control_gate``)
     - -2.039
     - +0.050
     - not routed
     - not routed
     - 1.403
     - `full-11 <full-11.rst>`_
   * - full-14
     - 110741d, from an empty build/ (8 threads), ECO, final and ``make signoff`` at 9329661; full-14b routes a copy of its global route on 6 threads and gave the same detailed route
     - ``make signoff``: SIGNOFF FAIL on slack alone (27 checks passed), every own check passing
     - +0.218 (clock stage); +0.147 (global route); -0.023 (detailed route, extracted); -0.004 (sign-off)
     - 0; 0; -0.032; -0.004
     - +0.086; -0.123; +0.051
     - none
     - 8 after detailed routing (Metal4 shorts at table B's R macro); 0 after the ECO
     - 1.416
     - `full-11 <full-11.rst>`_
   * - full-15
     - 57b8f59 (RTL of 745b8d1), from an empty build/ (8 threads); stopped in its third ECO round
     - ECO: rounds 1 and 2 left a clock-network pin over 140 ps (146 and 148 ps); stopped to give full-16's release run the cores
     - +0.114 (clock stage); +0.017 (global route); +0.015 (detailed route, extracted); +0.127 and +0.138 (ECO rounds 1 and 2, extracted)
     - 0; 0; 0; 0
     - +0.071; -0.025; +0.037 and +0.053
     - none
     - 0
     - 1.421 (detailed route)
     - `full-15 <full-15.rst>`_
   * - full-16
     - 47c9ebe from full-15's detailed placement (copied), 8 threads; sign-off at 0b04de4 (same RTL and flow inputs)
     - ``make signoff``: SIGNOFF PASS (28 checks), every own check passing; ``--release`` SIGNOFF PASS (29 checks)
     - +0.225 (clock stage); +0.192 (global route); -0.068 (detailed route, extracted); +0.068 (ECO round 1, extracted); +0.068 (sign-off)
     - 0; 0; -0.068; 0; 0
     - +0.091; -0.005; +0.010; +0.010 (sign-off)
     - none (two 2-D edges over by one track, no layer over)
     - 0
     - 1.423
     - `full-15 <full-15.rst>`_
   * - full-17
     - ac82e80 up to the clock stage, 2e47974 from global routing (8 threads; detailed routing and ECO on 14); RTL of release 1.3
     - ``make signoff`` at 655fd19: SIGNOFF PASS (28 checks), every own check passing; ``--release`` SIGNOFF PASS (29 checks)
     - +0.151 (clock stage); +0.221 (global route); -0.024 (detailed route, extracted); +0.066 (ECO round 1, extracted); +0.066 (sign-off)
     - 0; 0; -0.060; 0; 0
     - +0.050; +0.073; -0.124; +0.039; +0.039 (sign-off)
     - none (one 2-D edge over by one track, no layer over)
     - 0
     - 1.434
     - `full-17 <full-17.rst>`_
