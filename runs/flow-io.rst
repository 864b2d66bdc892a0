flow-io: the flow's timing against sign-off, the SRAM read loads and the memory-test read-back
==============================================================================================

Flow run ``full-3`` missed setup at the ``bist_rdata`` outputs by 0.755 ns at sign-off (40 of 313 output endpoints) and by only 0.46 ns on the flow's own extraction. Sign-off also found six ``A_DOUT`` pins of table B's R macro over the macro's 64 fF limit at the typical corner. This record covers the cause of the 0.3 ns between the two timers, the placement of the read registers and the repair margin of the read-back, and a placement run with both.

Flow timing against sign-off
----------------------------

Both timers were run on one database, ``full-3``'s final stage, in OpenROAD's OpenSTA with one thread. The flow's session loads both corners, reads the database and the constraints, then the SPEF that the final stage wrote and the constraints again (flow/finish.tcl). Sign-off's session, as recorded in its timing folder, loads the slow corner alone, reads its own SPEF, the constraints and the SPEF again. Each difference was then changed alone.

.. list-table::
   :header-rows: 1

   * - Session
     - ``bist_rdata[35]`` (ns)
     - ``bist_rdata[20]`` (ns)
     - Worst setup (ns)
     - Worst hold, fast (ns)
   * - Flow as in ``full-3``: PDK Liberty, nominal capacitance
     - -0.464
     - -0.440
     - -1.235
     - -0.076
   * - Constraints read only after the SPEF
     - -0.464
     - -0.440
     - -1.235
     - not read
   * - PDK Liberty, sign-off's SPEF for each corner
     - -0.771
     - -0.673
     - -1.453
     - -0.092
   * - The same, slow corner alone
     - -0.771
     - -0.673
     - -1.453
     - not loaded
   * - Platform Liberty, sign-off's SPEF for each corner (the flow now)
     - -0.750
     - -0.669
     - -1.259
     - -0.046
   * - Sign-off (its own reports)
     - -0.755
     - -0.674
     - -1.259
     - -0.046

The flow's SPEF and sign-off's typical one are the same file apart from the date. Sign-off's slow and fast SPEFs hold the same values with ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``, so every capacitance is 12% higher at the slow corner and 12% lower at the fast one. Sign-off reads the cells' Liberty from the OpenROAD platform (revision 0.1.3), the flow read the PDK's (0.1.4, whose text differs in 80 of its 84 cells). The macros' Liberty is the same in both.

.. list-table::
   :header-rows: 1

   * - Path
     - Flow (ns)
     - Sign-off (ns)
     - Cause
   * - ``bist_show_q[4]`` to ``bist_rdata[35]``
     - -0.464
     - -0.755
     - Nominal capacitance at the slow corner, 0.308 ns: the path's ``sg13g2_nand3_1`` drives 134 fF of wire at sign-off with a slew of 1.82 ns. The Liberty revision, 0.021 ns the other way. The reference register for the port delays, chosen over two corners in the flow, 0.005 ns
   * - ``u_chan_prep.form_c[1]`` to ``u_chan_prep.u_narrow.twice_q[9]``
     - -1.235
     - -1.259
     - Nominal capacitance, 0.217 ns, and the Liberty revision, 0.194 ns the other way, which left the two figures close by chance
   * - Worst hold, fast corner
     - -0.076
     - -0.046
     - Liberty revision, 0.046 ns, and the lower capacitance at the fast corner, 0.016 ns the other way

Reading the constraints before the parasitics changed nothing on the final stage, because the stage reads them again after the SPEF and the output delays then take the newly chosen reference register. The sessions did choose different registers (``u_rotate.g_row[0].carry_q[17]`` with the flow's SPEF, ``u_coef_store.address_2[3]`` with sign-off's over two corners, ``u_rotate.g_side[6].stage[3]`` at sign-off), and that accounts for the last 5 ps.

The fix has three parts. Each corner reads a copy of the extracted SPEF with its own capacitance unit (``read_parasitics`` in flow/lib.tcl, used by the ECO, its report and the final stage). The fitted wire estimates take the same scale at each corner. The cells' Liberty is the platform's (flow/setup.tcl), so synthesis runs again. With these the flow reads the failing endpoints within 5 ps of sign-off and the worst setup and hold slack equal to it. The routing stage (flow/detail_route.tcl) and the hand-off views (flow/views.tcl) still read the nominal SPEF for every corner and need the same change.

Read registers and ``A_DOUT``
-----------------------------

Every ``A_DOUT`` pin of the six macros drives exactly one load in ``full-3``, at global placement, detailed placement and on the final database: its read register, or a wire-length buffer in front of it. No pin has a second load, because the memory-test read-back and the table select both take the register's output. The loads were far away. Table B's R macro had its read registers up to 303 um from their pins (``A_DOUT[2]``, 78.4 fF at the typical corner, 87.3 fF at the slow one), and on the final database 53 of the 320 data outputs had their load more than 200 um away (pin to the cell's corner).

Global placement now places each macro's read registers at its data pins, alternating between the two rows outside the halo, and holds them there (flow/global_place.tcl).

Memory-test read-back
---------------------

At sign-off the ``bist_rdata[35]`` path starts at ``bist_show_q[4]``, whose clock arrives at 4.628 ns against the mean of 4.116 ns that the port budget counts from. The select then fans out through two ``sg13g2_buf_1`` (1.02 ns), and the AND-OR ends on a ``sg13g2_nand3_1`` that drives 134 fF of wire (1.60 ns) before the wire buffer and the port buffer::

     8    0.117    0.601    0.566    5.601 v fanout41846/X (sg13g2_buf_1)
     8    0.047    0.250    0.451    6.052 v place30678/X (sg13g2_buf_1)
     1    0.021    0.369    0.396    6.449 ^ _144007_/Y (sg13g2_a22oi_1)
     1    0.134    1.821    1.603    8.052 v _144013_/Y (sg13g2_nand3_1)
     1    0.073    0.125    0.587    8.638 v wire40568/X (sg13g2_buf_8)
     1    0.052    0.056    0.199    8.838 v output40124/X (sg13g2_buf_8)

At detailed placement the same outputs had +0.01 ns, so repair left the weak drivers in place. Detailed placement now repairs with an output budget 0.7 ns tighter on ``bist_rdata`` (0.5 ns for the launching clock and the rest for routing), and reads the constraints again before its report.

Placement run
-------------

The placement changes ran through ``make detail_place`` in the worktree, from synthesis with the platform's Liberty, on two cores (OpenROAD's eight threads pinned with taskset). Three runs were made. The first had the read registers at their pins and the 0.7 ns margin. The second added the repeaters after setup repair (the branch as it stands). The third also fixed each ``bist_show_q`` register beside the read registers that it gates, and was taken out again (see below). Figures are the stage's own report (slow corner, ideal clocks, estimated wires at sign-off's capacitance scale), and the read-back's figure is against the SDC's 2.7 ns budget.

.. list-table::
   :header-rows: 1

   * - Stage
     - full-3
     - First run
     - Second run
     - Third run
   * - Global placement, WNS / TNS (ns)
     - -1.626 / -81.9
     - -1.050 / -71.8
     - same
     - -1.487 / -98.1
   * - Global placement, worst ``bist_rdata`` (ns)
     - -0.34
     - -0.37
     - same
     - -0.50
   * - Detailed placement, WNS / TNS (ns)
     - -0.664 / -22.7
     - -0.665 / -17.1
     - -0.603 / -16.1
     - -0.972 / -34.1
   * - Detailed placement, worst ``bist_rdata`` (ns)
     - +0.01 (-0.164 on this flow's settings)
     - +0.134
     - +0.234
     - +0.260
   * - Detailed placement, utilization
     - 47.69%
     - 48.09%
     - 48.46%
     - 48.34%
   * - ``A_DOUT`` loads more than 40 um from the pin
     - 237 of 320
     - none
     - none
     - none

In the first run the read-back's worst path still crossed 1.2 mm from a ``sg13g2_a22oi_1`` at the R row to the final ``sg13g2_nand3_1`` in the W channel without a repeater (1.14 ns on that line of the report). Setup repair had removed 247 buffers and the chain removal 159 more, among them the repeaters that global placement had put there. Putting wires over 400 um back to repeaters after setup repair (304 buffers on 203 nets) and repairing once more without buffer removal gave +0.234 ns, and also the better core figures of the second run. The worst read-back path then reads::

     2    0.038    0.142    0.436    0.436 v u_coef_store.bist_show_q[3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     2    0.082    0.048    0.182    0.618 v wire41532/X (sg13g2_buf_16)
     3    0.119    0.043    0.187    0.805 v wire41531/X (sg13g2_buf_16)
     4    0.069    0.048    0.274    1.079 v place30686/X (sg13g2_buf_16)
     4    0.018    0.030    0.122    1.201 v place30685/X (sg13g2_buf_16)
     1    0.017    0.275    0.241    1.442 ^ _144168_/Y (sg13g2_a22oi_1)
     1    0.059    0.053    0.217    1.659 ^ place25729/X (sg13g2_buf_16)
     1    0.056    0.041    0.164    1.823 ^ wire43784/X (sg13g2_buf_16)
     1    0.083    0.043    0.157    1.980 ^ wire43783/X (sg13g2_buf_16)
     1    0.069    0.045    0.217    2.198 ^ wire43782/X (sg13g2_buf_16)
     1    0.035    0.499    0.506    2.703 v _144170_/Y (sg13g2_nand3_1)
     1    0.020    0.083    0.319    3.022 v place24926/X (sg13g2_buf_2)
     1    0.108    0.050    0.155    3.177 v wire1273/X (sg13g2_buf_16)
     1    0.073    0.045    0.200    3.377 v wire43657/X (sg13g2_buf_16)
     1    0.029    0.034    0.153    3.530 v output39981/X (sg13g2_buf_16)

The select leaves ``bist_show_q[3]`` near the die centre (1,173, 662 um) and takes 1.2 ns to reach its AND gate at the R row, and the final ``sg13g2_nand3_1``, for which the kit has no stronger size, takes 0.5 ns. Repair did not reach the 0.7 ns margin (it stopped at -0.466 ns against it). The third run placed the selects beside their read registers, which took the select's part to 1.02 ns, but the read-back gained only 0.026 ns while the worst core path (lane 0's LLR magnitude) came out 0.37 ns worse. One run cannot tell that from the placer's variation, so the change was reverted and stays a candidate.

In ``full-3`` the clock tree put ``bist_show_q`` 0.51 ns after the mean arrival, and routing cost the read-back another 0.2 to 0.3 ns against placement. With +0.234 ns at detailed placement the read-back would still miss by about 0.3 to 0.5 ns at sign-off unless the tree brings the select's clock to the mean. Registering the read data beside the pins, with one more cycle of read latency, would leave one short hop from the register to the port and is the fallback.

What was not run
----------------

The clock stage was started on the second run's database and stopped after a few minutes to make the third run, and nothing after detailed placement ran on any of the three, so the read-back's figures after the tree, at global routing and at sign-off are not known. The ``A_DOUT`` capacitance was judged by distance on the placed database, not extracted. The routing stage's extraction (flow/detail_route.tcl) and the hand-off views (flow/views.tcl) still read the nominal SPEF at every corner, and the power scripts still read the PDK's typical Liberty. The build folder of the worktree holds the third run, so the next ``make`` runs global placement again.
