full-3-eco: the timing ECO on full-3's routed database, with the SRAMs' Metal4 closed
=====================================================================================

The ECO stage was run alone with ``make eco`` in a build that holds copies of full-3's stages from synthesis to detailed routing, whose content stamps match the checkout. The flow's thread count was held at 3 for these runs (8 in full-3). The ECO's repairs are deterministic here, and every attempt below made the same edits as full-3's: 236 cells new or resized, 2 removed, setup -1.235 to -1.012 ns and hold -0.076 to +0.050 ns in the session, and 1,344 nets routed again.

Cause
-----

In full-3 the router kept two Metal4 shorts of net ``_085738_`` through 64 iterations (from ``eco_drive_4352172``, a sg13g2_buf_16 that the ECO put beside the ``sg13g2_mux2_1``, to ``u_coef_store.w_row1[26]``). The marker moved along the edge from one iteration report to the next, but kept its height::

    violation type: Short
        srcs: net:_085738_ inst:u_coef_store.g_table\[1\].u_w1.u_macro
        bbox = (953.6600, 1328.3150) - (953.8600, 1328.3800) on Layer Metal4
    violation type: Short
        srcs: net:_085738_ net:VSS
        bbox = (977.6600, 1328.3150) - (977.8600, 1328.3800) on Layer Metal4

A scratch session ran the ECO up to its global route and then the router to its tenth iteration, and ended with the same two markers (at x = 1164.38 um, as in full-3's second attempt). The net's wiring there shows what they are::

    NEW Metal4 ( 1164480 1328460 ) ( * 1336860 )
    NEW Metal5 ( 1164480 1328460 ) ( 1279200 * )
    NEW Metal4 ( 1164480 1328460 ) Via4_YX

The net runs east on Metal5 along the gcell row north of the macro, drops on Metal4 to the track at 1328.46 um and goes its last 115 um along that track to the macro's east side. The track is 0.08 um above the top edge of ``g_table[1].u_w1`` (1328.38 um), because the macro is 118.78 um tall and its lower edge is on the row grid. The Metal4 pad of Via4_YX reaches 0.145 um below the track, to 1328.315 um, into the macro's Metal4 stripes (a 0.2 um wire end and a 0.21 um pad, the two markers). Those stripes are the VDD!, VSS! and VDDARRAY! pins and the obstructions between them, and they run over the full height of the macro.

The other suspects were ruled out on the same database:

- The net's guide after the ECO's global route stays in the gcell row from 1332.0 to 1339.2 um on Metal5 and goes down the east side on Metal4 (1274.4 to 1281.6 um). It never crosses the macro, and the markers lie 3.5 um south of it.
- No standard cell stood within 10 um of any macro after the ECO's legalization.
- full-3's routed database has no signal wire or via on Metal3 to Metal5 over a macro or on that track, so the main router never used it.

With only the tracks beside the edges closed (commit a03acd4), the run at 3 threads moved the problem one track down. Another net of the same channel put its via on the track at 1328.04 um, inside the macro, on a VSS! stripe, and kept it there from the tenth to the 43rd iteration, when the run was stopped::

    violation type: Short
        srcs: net:_085725_ net:VSS
        bbox = (951.7400, 1327.8950) - (951.9400, 1328.3800) on Layer Metal4

The router blocks its grid inside an obstruction, but a supply pin is another net's shape to it, which only costs. So when the tracks north of the edge are full, a via on a supply stripe looks cheaper than a longer way round.

Fix
---

flow/macro_metal.tcl covers each SRAM with an obstruction on Metal4 and closes each Metal5 track that lies outside a north or south edge by less than the pad's reach plus Metal4 spacing (0.355 um), over the macro's width and 0.355 um beyond, by an obstruction as wide as a wire. That is one track at each of the twelve edges. The power-grid stage makes these obstructions after the grid, and the ECO makes them on a database built before that (18 on full-3's). No wire of full-3's routed database touches them. The retry that routed failing nets again from new global routes was taken out, since it had ended with 4 violations.

Result
------

With the Metal4 cover and the edge tracks (commit 83fab78) the router came down to 2 violations by its eighth iteration, two Metal2 shorts of ``_085713_`` at the macro's north-east corner (about 1265.7, 1329.3 um), and cleared them at its eleventh, 38 minutes after the stage started. The antenna check then found 37 nets (39 pins) in violation, and the stage went on with its antenna rounds, each a diode repair and another detailed route. The first round inserted 72 diodes.

.. list-table::
   :header-rows: 1

   * - Run
     - Obstructions
     - Router after 10 iterations
     - End
   * - full-3, second ECO
     - none
     - 2, ``_085738_`` Metal4 at 1328.315 um
     - 2 after 64 iterations
   * - full-3, third ECO
     - none, reroute retry
     - 2, as above
     - 4 after the first retry, stopped
   * - a03acd4
     - Metal5 edge tracks
     - 2, ``_085725_`` Metal4 at 1327.895 um
     - 2 at iteration 43, stopped
   * - 83fab78
     - Metal4 cover and Metal5 edge tracks
     - 2, ``_085713_`` Metal2 at 1329.2 um
     - 0 at iteration 11

What failed or was not checked
------------------------------

The antenna rounds of the last run had not ended when this record was written, so its database, its extraction and the timing, slew, capacitance and fanout figures of flow/eco_report.tcl are not given here, and fill, GDS and sign-off did not run on it. The power-grid stage's new obstructions were made only in a scratch session on full-3's power-grid database (18, as in the ECO), and no build has run through them. A scratch run that added the obstructions to the failing routed state and routed it again was stopped after its second iteration. The ECO's incremental global route reports an overflow of about 195 in four gcells near (1330, 1530) um, all on one net (``axi_delay_3245517``), in full-3's attempts as in these, and it was not looked into.

Since this run the Metal4 obstruction covers only each SRAM's supply stripes and Metal4 spacing on either side, instead of the whole macro (commit 97fe5b6, runs/full-4.rst). The ECO has not been run with that form. The run above was stopped in its first antenna round, so it gave no extraction and no timing report of its own.
