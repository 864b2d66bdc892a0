Design review
=============

The plan was reviewed before design work began, from the statement of work and the plan alone, by working concrete cases through it. A second pass over the plan followed later. Each row gives the failing case that was found, its severity, the fix in the design or the reason for none, and the testbench run or script that covers it. Testbench runs are named by their ``+test=`` argument. The last column names the latest run that covers each row, with its figure. Every testbench run named there passes in the sign-off of flow run ``full-17`` (release 1.4), on the RTL (bench, 16 of 16 items) and on the synthesized and final netlists from random and all-ones starts (gatesim, 24 of 24 items).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A core reset during a refresh of the idle table, or power-up with no table ever written, left the pipeline reading a half-written or unwritten table, with ``llr_valid`` high and firmware not told.
     - high
     - A core reset, power-up and a memory test leave no table in use, ``sc_ready`` stays low until a table has been prepared and swapped in, and ``STATUS.CORE_WAS_RESET`` is sticky.
     - ``core_reset`` (core reset during channel preparation in traffic, ``sc_ready`` low until the swap, no LLR from the torn table) and the ``sc_ready`` monitor of every run from power-up. Both pass in the sign-off of flow run ``full-10``
   * - DR-2
     - A memory-test read left ``bist_rdata`` stale because the read register's clock gate opened only for functional reads, and ``bist_en`` in traffic dropped channel-preparation writes.
     - high
     - The read register's gate also opens for the delayed memory-test strobe, which is not reset. Memory test is exclusive and leaves no table in use.
     - ``memory`` (all six macros written and read with ``rst_n`` low, read-back three cycles after the strobe, then a new table needed), and ``resets``. Both pass in the sign-off of flow run ``full-10``
   * - DR-3
     - An asynchronous reset edge close to a clock edge could tear the staging copy or leave the register domain acting on a core that had already reset.
     - high
     - Both resets are synchronized at assertion and release, so every reset effect at a crossing, a macro pin or a port is a timed path.
     - ``resets`` (each reset alone and both at the minimum length from random states, swept over every cycle of a command and a staging copy, an access in the first cycle after each reset). Passes in the sign-off of flow run ``full-10``. Recovery and removal belong to sign-off's slack check, which passes on ``full-10`` in both modes at every corner (42 of 42 items). In ``full-3`` removal had missed by 0.000125 ns from ``axi_aresetn`` in shift mode at the fast corner (0.103 ns in ``full-2``)
   * - DR-4
     - A core reset close to a write edge changed a macro's address inside its hold window, so a write could land at another address.
     - medium
     - Macro strobes, address and data come only from flops reset by the synchronized reset.
     - ``core_reset`` (core reset at each cycle of a channel-preparation write, other entries read back unchanged through the memory-test pins). Passes in the sign-off of flow run ``full-10``
   * - DR-5
     - A core-side register access during a core reset either waited without limit or was accepted and lost. An access whose handshake edge came in the core cycle after ``rst_n`` fell was still acknowledged by ``table_ctrl`` and answered OKAY at the edge at which the core entered reset and dropped its group or swap.
     - medium
     - Commands are core-side state. During a core reset such an access completes at once with SLVERR and no effect, and ``table_ctrl`` takes no request once the second stage of the core synchronizer has asserted, so an access still open when the core enters reset finds no acknowledge and completes with SLVERR (745b8d1).
     - ``core_reset`` and ``registers`` (status, staging and command registers during and right after a core reset), and ``boundary_cases`` (``access_cut``: the fall of ``rst_n`` swept in 1.1 ns steps over five core cycles around the handshake of PREP and SWAP writes and reads, 124 points, every response launched at or after the edge at which the core enters reset must be SLVERR and every earlier one OKAY; on the RTL before 745b8d1 the 24 points whose second stage falls at the handshake edge were answered OKAY). The sign-off of the release run covers them (runs/full-15.rst)
   * - DR-6
     - The latency table had the macro read one cycle too early.
     - medium
     - The pipeline table counts the macro's own sampling edge, giving 32 cycles with 4 in reserve.
     - ``workload``, with the exact latency asserted on every subcarrier. Figure ``bench_latency_cycles`` = 35 in the sign-off of flow run ``full-10``, against 36 allowed (33 before the pipeline stages added for timing)
   * - DR-7
     - With credits as the only acceptance rule, a source holding ``sc_valid`` high accepted tones on consecutive edges, colliding in rotation and in a lane.
     - medium
     - ``sc_ready`` also follows the issue rate, one accept every 4 cycles with two lanes.
     - ``workload`` with ``sc_valid`` held high. Figure ``bench_symbol_cycles`` = 4,093 in the sign-off of flow run ``full-10``, against 4,096 allowed
   * - DR-8
     - With 90% of flops gated and the clock trunk always running, idle power was estimated at 23% and half load at 61% of full load.
     - high
     - 98% of flops gated, two-level gating with unit gates that stop the trunk in idle, register block gated by transaction.
     - ``make power-ratio`` (bench activity replayed on the routed netlist with extracted wires, typical corner) on flow run ``full-10``: idle 7.25% and half load 54.86% of 29.23 mW, with 99.42% of flops behind gates, all met. ``full-6`` was the first routed run to meet both ratios (6.82% and 54.66%), and ``full-3`` had read 16.50% and 58.60% of 36.49 mW
   * - DR-9
     - Leaving out only the two pass-through stages left the corridor's repeaters and wire in every power run.
     - medium
     - The pass-through is every cell on the nets from ``tx_in`` to ``tx_out``, traced in the routed netlist, and all three power runs drive ``tx_in`` alike.
     - ``scripts/power_ratio.tcl`` traces the pass-through from the ports (1,180 cells, 49 of them clock leaves, on flow run ``full-10``, and 863 on ``trial-1``) and fails when the trace finds no cell, seen on a copy with ``tx_out`` cut
   * - DR-10
     - The skew that the chip adds between the ``clk`` and ``axi_aclk`` ports was in no budget. A register-to-core path repaired to zero hold slack fails hold by 100 ps if ``axi_aclk`` arrives 150 ps early.
     - high
     - The chip must deliver the two clocks within 100 ps of each other at the ports. The constraints add 100 ps to the setup and hold uncertainty between ``core_clk`` and ``axi_clk``, and hold is repaired with it.
     - ``constraints/mimo_det_func.sdc`` (0.3 ns setup and 0.15 ns hold uncertainty between the clocks), ``signoff run --early`` (trial-1). In the sign-off of flow run ``full-10`` hold is met in both modes at every corner, the crossings included (worst +0.051 ns at the fast corner), and ``make clock-report`` reads the register tree's mean 441 ps after the core tree's at the slow corner, 231 ps at the typical corner and 131 ps at the fast corner, which it reports without judging
   * - DR-11
     - The partner domain used the first reset synchronizer stage, which is either metastable or too late. The register domain could still trust core return signals that were already cleared, and answer a read with zero and OKAY.
     - high
     - The partner registers only the second stage, and each domain applies its own reset two stages later, on an edge by which the partner has stopped. The minimum reset length of 8 register-clock periods includes the added stages.
     - ``resets`` (ordering of the partner's view against each domain's own reset, swept over both phases of the pin edge). Passes in the sign-off of flow run ``full-10``
   * - DR-12
     - A PREP write while a swap waited for its slot change was accepted. The group went to the table that became active at the swap, and the later groups of the same update went to the other table.
     - high
     - A start answers SLVERR with no effect while a swap is pending, so every group of an update lands in the table that is the shadow after the swap.
     - ``table_rules``, part ``swap_pending_start`` (start refused with the swap held by an unchanged ``mac_slot``, PREP read-back and STATUS unchanged a group time later, every subcarrier checked against the prepared table after the slot change, then the start taken into the new shadow and both tables read back through the memory-test pins). Passes in the sign-off of flow run ``full-10``
   * - DR-13
     - Firmware started the last group of a table, a core reset of the minimum length aborted it, and firmware then wrote SWAP. With no table in use the swap took effect at once and ``sc_ready`` rose on a half-written table. A swap pending when a memory test began, or written during or after the test, could put the test patterns in use in the same way.
     - high
     - A core reset, a register reset and a memory test set ``STATUS.CORE_WAS_RESET``, and while it is set PREP and SWAP writes answer SLVERR with no effect. Firmware clears it by writing 1 after the reset or the test has ended, and then prepares the table again. A memory test leaves no table in use and drops the swap request.
     - ``table_rules``, part ``reset_before_swap`` (swap and start refused in the first access after the reset and a group time later, flag kept through a write of 1 during the memory test, no accept against test patterns over a slot change, LLRs checked after the table is prepared again), ``registers`` (PREP and SWAP refused after power-up until the flag is cleared) and ``memory`` (flag set by a memory test with the core running). All pass in the sign-off of flow run ``full-10``
   * - DR-14
     - After power-up, firmware started the last group and wrote SWAP about 10 cycles later. With no table in use the swap took effect at once, and ``sc_ready`` rose while the group was still being written.
     - high
     - Every swap waits until channel preparation is idle and no start is accepted at the same edge. With no table in use only the wait for a slot change is waived.
     - ``table_rules``, part ``first_swap_waits`` (STATUS shows the swap pending with the group running, ``sc_ready`` low while PREP reads busy, the last group's subcarriers first in the queue and checked against the model), and ``swap`` (a group running across the slot change holds the swap). Both pass in the sign-off of flow run ``full-10``
   * - DR-15
     - In an idle symbol the always-on part of the new trees takes 2.19 mW against a budget of 1.2 mW, and the ungated flops 1.10 mW against 1.0 mW. Idle is 3.61 mW, or 12.47% of a 28.97 mW full load, and half load 57.34%. Half load also sits further from idle than in ``full-3`` (51.3% of the way instead of 50.4%), so the idle bound is now 7.7%, about 2.2 mW. The largest always-on items are the sg13g2_buf_4 of the ungated registers' own leaf trees (about 1.1 mW), the four sg13g2_buf_16 of the trunk (0.48 mW) and the delay cells that balance the ungated heads, the macro taps and the register tree (0.27 mW).
     - high
     - Open. The structure has to give up about 1.4 mW at idle before it is routed, mainly in the ungated leaf trees, and the idle budget in Power runs has to be derived again from the new half-load share. Moving the 42 flops listed under Ungated registers behind their unit gates covers only part of it.
     - ``make power-ratio`` on the routed flow run ``full-10``: idle 7.25% and half load 54.86% of 29.23 mW, with 1.42 mW in the always-on tree and 0.28 mW in the ungated flops at idle. Both are met on every routed flow run since ``full-6`` (6.82% and 54.66%). The clock stage of trial ``t6`` had read 12.47% and 57.34%
   * - DR-16
     - A unit gate takes its clock straight off the trunk tap, while the register that launches its enable hangs on an ungated head that is balanced to the gated registers' mean. In lane 1 the clock of ``u_third_gate`` arrives at 0.93 ns and that of ``phase[19]`` at 3.34 ns at the slow corner, so the enable path loses 2.4 ns of its 6.667 ns period and misses by 0.41 ns before repair. The unit gates of ``chan_prep``, ``ingress`` and ``table_ctrl`` are left with 0.02, 0.11 and 0.24 ns, and the ``ingress`` input bank, whose gate is enabled from ``sc_valid``, with 0.39 ns of the 3.35 ns it had before layout. The ungated registers cannot simply be clocked earlier as a whole, because setup into ``table_ctrl.active_table`` already has only 0.04 ns.
     - medium
     - Where a unit gate's enable has less than 0.3 ns, the ungated heads that launch it give back delay cells as far as setup into their own registers allows (flow/clock_tree.tcl). The clock stage reports the enable slack of every unit gate after its repair. The gated subtrees keep their levels. The enables of ``chan_prep`` and ``ingress`` start from registers whose heads carry no delay cell, so they gain nothing.
     - Clock stage report (enable setup slack of every unit gate), and sign-off's slack check (setup, hold and gating slack in every mode at every corner), which passes on flow run ``full-10`` with the worst setup at +0.036 ns. In the clock stage of flow run ``clock-review`` (estimated wires) lane 1's ``u_third_gate`` had kept 0.364 ns after repair, while ``ingress`` ended at -0.106 ns, lane 1's ``u_pair_gate`` at -0.045 ns and ``chan_prep`` at -0.005 ns
   * - DR-17
     - To measure the two delay steps, the script leaves a long and a short delay cell (0.80 ns) on the earliest unit of either clock. That unit was the byte gate of ``u_axil_regs.g_stage[1].g_byte[3]``, which needed less than 0.1 ns and would otherwise have got no delay cell. Its four ``byte_q`` registers become the latest of the register clock, at 3.61 ns at the slow corner against the tree's mean of 2.88 ns (both midway between early and late). Hold from ``s_axi_wdata`` into them misses by 0.58 ns at the slow corner, and the scan shift into them by 0.17 ns at the fast corner.
     - low
     - The two cells are taken out again after measuring (flow/clock_tree.tcl), and the unit is then balanced like every other.
     - Clock stage report. In the tree-only runs of flow run ``clock-review`` the latest register clock pin sat 0.15 ns after the register tree's mean at the slow corner (3.28 against 3.13 ns), against 0.73 ns before. In the sign-off of flow run ``full-10`` the register clock's port registers are within 0.171 ns of its mean at the slow corner, and hold is met in both modes (worst +0.051 ns at the fast corner)
   * - DR-18
     - The four delay cells ahead of ``axi_clk_root`` (1.99 ns) bring the register tree's mean to the core mean at the slow corner (2.88 ns for both), but at the fast corner the register tree is 103 ps early (1.23 against 1.34 ns). sg13g2_dlygate4sd3_1 falls to 0.46 of its slow delay at the fast corner and sg13g2_buf_4 only to 0.50. The mean also says nothing about the registers that cross. The staging bytes (1.15 ns at the fast corner) feed the ``chan_prep`` input bank (1.63 ns) with no logic between them, so hold from ``axi_clk`` to ``core_clk`` fails on 158 endpoints at the fast corner (worst -0.38 ns) and on 134 at the slow corner (worst -0.45 ns) before repair. These figures include the 100 ps port skew. Setup from ``axi_clk`` to ``core_clk`` has at least 1.39 ns to spare.
     - low
     - The register tree's delay is set from the slack of the crossings at both corners instead of from the slow mean alone, and what the clock cannot take is left to hold repair. The chain stays ahead of the register tree's root buffer, as the only delay on the trunk, and the specification says so.
     - Clock stage report (``crossings`` line) and hold repair. On the trial tree of flow run ``clock-review`` one added short cell took the crossings' worst hold before repair from -0.407 to -0.262 ns, with setup into the core at 1.260 ns. In the sign-off of flow run ``full-10`` hold is met in both modes at every corner, the crossings included (worst +0.051 ns at the fast corner), and ``make clock-report`` puts the register tree's mean 441 ps after the core tree's at the slow corner and 131 ps at the fast corner
   * - DR-19
     - Below a unit gate with more than 8 lower gates, each group of lower gates gets a sg13g2_buf_4, whatever the distance it has to cover. In ``chan_prep`` the second group buffer drives its output gates with a slew of 0.38 ns at the typical corner, and the clock pin of ``g_output_gate[3]`` sees 0.43 ns, against at most 0.10 ns at any register clock pin.
     - low
     - The group buffers are sized by the span of their net, like the trunk buffers (flow/clock_tree.tcl).
     - ``make clock-report`` on the extracted wires of flow run ``full-10``: no clock-network pin over 150 ps at the typical corner, gate clock pins included, the worst 134 ps (a buffer input on ``u_coef_store.read_back_clk``'s net), and 110 ps at register and macro clock pins. On the tree of ``clock-review`` (estimated wires) the worst gate clock pin had read 0.21 ns instead of 0.43 ns, with 14 gate clock pins between 150 and 210 ps
   * - DR-20
     - Each macro tap is set on its own and rounded to the nearest whole delay cell (about 0.2 ns), and ``A_CLK`` ends up leading the mean of the read registers by 0.17 to 0.30 ns instead of 0.30 ns. ``g_table[1].u_w1`` has the 0.17 ns lead, which takes 0.13 ns from its SRAM read path.
     - low
     - The chain is rounded down and the leads are checked once all six taps are in, so that no lead is under 0.3 ns. The address side has several nanoseconds to spare.
     - Clock stage report (``A_CLK`` against its read registers). On the trees of flow run ``clock-review`` the six leads were 0.303 to 0.466 ns at the slow corner. ``make clock-report`` on flow run ``full-10`` reads them at 0.106 to 0.296 ns at the typical corner on extracted wires (its record gives no slow-corner lead), and sign-off meets setup at every endpoint, the SRAM read paths included, with +0.036 ns at the slow corner
   * - DR-21
     - The clock-stage change of d333f52 (long-net cuts, sizing by estimated slew, port registers of both modes) adds buffers to the always-on trunk. On a tree-only run of it the always-on core tree went from 12 to 25 sg13g2_buf_8 and from 25 to 30 long delay cells, and two ungated builder buffers became sg13g2_buf_16. Each 0.1 mW of always-on power adds about 0.17 points to the half-load share, and full-6 left about 0.2 mW of margin under 55%.
     - medium
     - The slew limit is 200 ps on every net, and nets below the unit gates are only sized, not cut (flow/clock_tree.tcl, commits 741ef59 and e4c1040). The trials at 160 and 180 ps on long nets were taken out for the power they cost.
     - The power-ratio script on the clock stage of flow run ``full-7`` with full-6's activity (estimated wires): idle tree 1.170 mW against 1.052 mW for full-6's clock stage, half load about 54.84% expected on routed wires. Measured on routed wires from flow run ``full-8`` on, whose clock stage (02d40cb) carries the change: idle 7.20% and half load 54.84% of 29.21 mW on ``full-8``, and 7.25% and 54.86% of 29.23 mW on ``full-10``
   * - DR-22
     - Sizing after the balancing moves units off the target. On the tree-only run the resize of ``core_clk_tap_10`` after the macro taps brought ``u_table_ctrl``'s two unit gates 0.140 ns early, and nothing corrects that later, because the balancing only adds delay and has already run.
     - low
     - The trunk keeps its buffer sizes after the balancing; only nets below it are sized then (02d40cb).
     - Global route of flow run ``full-7b`` (02d40cb), from full-7's placement: the entry gate's setup path is gone and setup reads +0.022 ns. ``full-8`` routes that clock stage, and ``full-9`` and ``full-10`` rebuild it, with the same +0.022 ns on the global route. Before the fix, ``full-7``'s global route (e4c1040) had missed by 0.053 ns at the entry gate's enable from ``bist_en``
   * - DR-23
     - The crossings between the two clocks move after the register clock's delay is chosen: on the tree-only run the sizing after the macro taps moved hold into the core by +0.097 ns (slow) and the port moves moved setup into the core from 2.014 to 1.890 ns. In that run the moves helped hold.
     - low
     - None in the tree. Hold repair after the tree and at global routing covers the crossings in both modes.
     - Hold after the tree and at global routing: +0.038 ns after the tree on flow run ``full-7``. On flow run ``full-10`` hold reads +0.075 ns at the fast corner in both modes on the global route and +0.051 ns at sign-off
   * - DR-24
     - The shift mode's port registers are found by holding ``scan_en`` and ``scan_mode`` at 1 and released again. If the release did not restore the functional constraints exactly, every later repair would time the wrong mode.
     - medium
     - None needed. The release sets both ports back to 0 as the functional constraints do.
     - On the trial database the constraints written before and after the step differ only in their date line, setup and hold are unchanged, and the flow's 914 port registers hold all that a sign-off-style query finds (750 functional, 909 in shift)
   * - DR-25
     - Moving port registers one net up at a time loads the net that takes them and delays the rest of its subtree. On d333f52 passes 2 and 3 repeated pass 1 onto the same chan_prep nets and the worst port register stayed at +0.353 ns; the groups were cut from a list, one spanning 469 x 144 um; and on the trial database one clock net carried 10 port buffers against the fanout limit of 8.
     - high
     - The late port registers below each gate now go together onto one sg13g2_buf_8 beside the driver of the net right below the gate, with a sg13g2_buf_4 for each group of up to 8 (split by place) and delay cells ahead of the sg13g2_buf_8, and any clock net left over 8 loads is split (flow/clock_ports.tcl, e4c1040).
     - Sign-off's clocks check on flow run ``full-10``: the core clock's port registers within 0.307 ns of the mean at the slow corner in both modes, against 0.5 ns (0.6 ns in shift), with the port trim on routed parasitics (DR-27 to DR-35) following the subtrees. On ``full-7`` the subtrees had left 145 port registers within 0.321 ns of the mean on estimated wires, but its global route's parasitics read the read-back registers at +0.548 ns
   * - DR-26
     - A retry of an insertion that stopped with EST-0104 can leave a second buffer where the first had been created before the error, or split a group when some of its loads had moved, because the retry looks only at the first load. The macro taps also inserted repeaters on a net that they had just connected directly, with no fresh estimate, which is a known cause of EST-0104.
     - low
     - The macro taps estimate the parasitics after their direct connection (ba8d278). The retry stays as it is and is listed as a weakness; no insertion stopped on full-7.
     - The clock stage's log of flow run ``full-7`` has no ``insert_buffer on`` line, so no insertion stopped there
   * - DR-27
     - The port trim on routed parasitics (flow/clock_trim.tcl) could put delay on the always-on tree or change what stops in idle.
     - low
     - None needed. A swap changes the master of a delay cell already in place and never crosses a gate, so nothing new runs in idle. The 26 always-on delay cells that it may swap differ by about 2 uW each between masters and an ungated leaf sized to sg13g2_buf_16 by about 13 uW (slow-corner Liberty tables, an estimate).
     - Sessions on a copy of full-7b's global-route database (02d40cb) that listed the cells the trim may swap. On flow run ``full-8`` the trim swapped one delay cell below the read-back gate, and ``make power-ratio`` read idle at 7.20% and half load at 54.84% of full load (the estimate at the clock stage had been 54.84%). Flow run ``full-10``, whose global route repeats full-8's, reads 7.25% and 54.86% with the ECO's clock-network edits added
   * - DR-28
     - The trim finds the shift mode's port registers with ``scan_en`` and ``scan_mode`` at 1. If it left them otherwise, every later repair would time the wrong mode.
     - medium
     - None needed. Both ports end at 0, as the functional constraints set them, and a register in both sets gets the functional limit.
     - Sessions on the same copy: 871 port registers judged, 163 of them on a port path in shift only (limit 0.6 ns). In the sign-off of flow run ``full-10`` the shift mode's port registers are within 0.307 ns of the mean, as in the functional mode
   * - DR-29
     - A swap moves every register below the cell, crossing registers among them, by up to 0.55 ns at the slow corner and 0.23 ns at the fast corner, and the trim read neither setup nor hold. On the copy one swap on ``u_table_ctrl``'s ungated head took hold into the core from +0.106 to -0.064 ns (fast), and the trim as the stage ran it took the worst hold from +0.024 to -0.047 ns on scan paths out of the read-back registers.
     - medium
     - A swap that takes setup at the slow corner more than 50 ps below the present worst, or below -50 ps, is not taken (5d494ec), because the ECO's setup repair only sizes. Hold is left to the hold repairs that follow the trim in both stages and both modes.
     - Flow run ``full-10``: hold +0.075 ns at the fast corner in both modes on the global route after the trim and +0.051 ns at sign-off, and setup +0.036 ns at sign-off after the ECO's three rounds. ``full-8`` had first shown the same global-route hold, with +0.050 ns at sign-off
   * - DR-30
     - A tenth of the core clock's registers (943) admits the unit balancing chains (``u_chan_prep`` 803 registers, lane 0's fourth gate 773), and on the copy one such swap took setup from +0.022 to -0.429 ns. When the worst port register has no cell that may be swapped above it, the trim ends for all port registers (116 of 871 have none, the AXI read data among them).
     - medium
     - The setup floor of DR-29 refuses such a swap. The stop on a register that no swap can help stays and is listed as a weakness; those registers sat within +0.045 and -0.129 ns of the mean on the copy.
     - Sessions on the copy that swapped ``clock_delay_3938825``. On flow run ``full-8`` the global route's trim ended after one swap with the worst port register at -0.280 ns, and the ECO's trim found every port register within its target and swapped nothing. ``full-9`` and ``full-10`` repeat full-8's global route (worst port register +0.345 ns in its figures). The stop stays a weakness
   * - DR-31
     - A port register or clock with no arrival at the slow corner was left out silently, a swap that did not take was counted as done, and no flow step judged the trim's result.
     - medium
     - Only registers are taken as port registers, one without an arrival stops the stage, and every swap is checked (5d494ec, 84a0490). The global route writes the worst port register and its offset to its figures. Neither the routing gate nor the ECO's report judges it; sign-off does, and that is listed as a weakness.
     - A session on the copy in which the earlier set (with clock-gate enables, antenna diodes and the top instance) stopped the trim, and the register set passed with 871. The global route's figures carry the worst port register from ``full-8`` on (+0.345 ns on ``full-8``, ``full-9`` and ``full-10``), and sign-off's clocks check judges the result (0.307 ns on flow run ``full-10``)
   * - DR-32
     - Swaps that are tried and undone leave the estimator's parasitics state behind the database, and the global route read its parasitics again only after a kept swap, so a trim that keeps none would stop the electrical repair with EST-0104. Reproduced on the copy.
     - medium
     - The global route reads its parasitics again after the trim whatever it kept (5d494ec). In the ECO the resizer has already run, and it runs again after a kept swap.
     - Reproduced on the copy. Flow run ``full-8``'s global route kept a swap, read its parasitics again and ran to its end, and the global routes of ``full-9`` and ``full-10``, each built from an empty ``build/``, ran to their end with full-8's figures
   * - DR-33
     - In the global-route stage the swaps come before the incremental route starts, so the router does not follow them: a swapped cell keeps its nets' first routes with its pins at new offsets, and a wider cell overlaps its neighbours until the legalizer moves them.
     - low
     - None. Cells that the legalizer moves are routed again, and the detailed router follows the first routes' guides within their gcells.
     - Detailed routing of flow run ``full-8``: no router violation after the first route and three antenna rounds. ``full-9`` and ``full-10`` repeat that detailed route with the same figures (setup -0.121 ns extracted, no router violation)
   * - DR-34
     - In the ECO, the nets of every cell that the trim tries are marked for routing again even when the swap is undone, and the swapped cells are legalized with no limit on how far they move, after the trim has measured them on their old wires. The trim's result after the ECO's routing is first measured by sign-off.
     - low
     - None; listed as a weakness.
     - Sign-off's clocks check of flow run ``full-10``: port skew 0.307 ns in both modes at the slow corner (``full-8``: 0.333 ns functional, 0.454 ns shift). The ECO's trim swapped nothing on ``full-8``, so the weakness was not exercised there, and the records of later runs do not say whether it swapped. On full-6's routed database (a trial) the router took 21 iterations to clear one Metal2 short between two clock nets whose cells the trim had tried
   * - DR-35
     - The ECO timed its repairs after the trim against the reference register chosen when the constraints were read before it, and a swap can move that register by up to 0.5 ns against the mean.
     - low
     - The ECO reads the functional constraints again after a kept swap (5d494ec).
     - The trial on full-6's routed database, whose ECO ran before this fix: its hold repair put a sg13g2_dlygate4sd3_1 on the ``bist_en`` path and setup read -0.350 ns at sign-off. Flow run ``full-8``'s ECO kept no swap, so it did not read the constraints again, and the records of later runs do not say whether their ECO kept one. ``full-10`` meets setup at sign-off with +0.036 ns
   * - DR-36
     - The clock stage checks clock-net slew on placement estimates at the slow corner, and the ECO judged only register clock pins, so nets above the leaves that routing stretched were judged by nothing before the clock report. On full-8b and full-9, five pins read over 150 ps at the typical corner: four on ``core_clk_tap_5``'s net (a sg13g2_buf_8 driving 0.231 pF, worst 166 ps at a delay cell's input) and two chan_prep output gates 835 and 876 um from their group net's sg13g2_buf_16 (156 ps). The slow corner does not stand in for the typical one there: those pins read 0.74 to 0.88 of their slow slew at the typical corner.
     - medium
     - The ECO's first round lists, in a session of its own at the typical corner on the routed stage's extraction, each clock net whose pins other than register and macro clock pins read over 135 ps, and gives it sg13g2_buf_16 or, under a sg13g2_buf_16, a second one halfway to its far loads (flow/eco_clock_slew.tcl, flow/eco_clock.tcl, 500bc2b). Each round records the pins over 150 ps on its extraction. A clock gate or delay cell as the driver is reported and left, and is listed as a weakness.
     - Flow run ``full-10``: the ECO's first round changed three nets (two sg13g2_buf_8 became sg13g2_buf_16, and one group net got a sg13g2_buf_16 halfway to two gates 861 um away), no clock-network pin read over 150 ps at the typical corner after any of the three rounds, and ``make clock-report`` passed with the worst pin at 134 ps. Flow run ``full-9c`` had given the same on full-9's routed database
   * - DR-37
     - The ECO went on to a further round only when its extraction missed setup, so a round that met by a few picoseconds ended the stage. With the clock-network edits, full-9's routed database ended its second round at 0.000 ns extracted and +0.0001 ns at sign-off, inside the flow's 5 ps agreement with sign-off.
     - low
     - A round within 10 ps of setup goes on too, up to the third (500bc2b). The stage now ends on its best round (DR-51).
     - Flow run ``full-10``: the second round ended at 0.000 ns extracted and went on, and the third read +0.036 ns, as sign-off did. Under the old rule ``full-9c`` had stopped after the second round, at +0.000055 ns at sign-off
   * - DR-38
     - Setup repair after the clock tree and at global routing stopped at 0 ns, while the tree's on-chip variation and then detailed routing each took about 0.15 to 0.25 ns from the lanes' paths. full-10's global route met by +0.022 ns, detailed routing read -0.121 ns, and the ECO needed all three rounds. A second routing of its commit read -0.150 ns after detailed routing.
     - high
     - After the tree's last setup repair, a sizing-only repair aims at +0.25 ns, and at global routing the sizing-only repairs aim at +0.25 ns, with the last repairs going on below +0.1 ns (6c273de). Buffering with the margin strung rebuffer chains on the unit gates' enables, whose removal left -0.158 ns after the tree (trial T1), so the margin is given to sizing only.
     - Trial T2 on full-10's placement with a margin of 0.15 ns at global routing: +0.137 ns after the tree (full-10: +0.008 ns), and the global route's lanes at +0.15 ns with the stage's worst at +0.068 ns on two clock-gate enables from ``bist_en`` (full-10: +0.022 ns), for 0.02% more cell area. On full-10 those two enables read +0.287 and +0.319 ns after detailed routing
   * - DR-39
     - The ECO's clock-network survey ran in the first round only, so the reroutes of the later rounds could move clock wires with no round left to see them. On a second routing of commit 3291883 the worst clock-network pin read 149 ps on the final database, against the clock report's 150 ps.
     - medium
     - Every round surveys its source's extraction at 130 ps and edits the listed nets ahead of its own repairs, so no clock edit of the ECO follows a round's repairs. After each round the pins over 140 ps and the worst pin are recorded (6c273de).
     - Trial T3 (the ECO of 6c273de on full-10's routed database): five nets listed in the first round, none in the later two, and the worst clock-network pin at 127 ps after each of the three rounds
   * - DR-40
     - With a next round on any clock-network pin over 140 ps, pins that no later round can change (register clock pins, nets under a clock gate or a delay cell, antenna diodes) would use up the remaining rounds whatever the timing.
     - high
     - A next round runs only for nets under a buffer over 140 ps (``clock_nets_open_typ``); the other pins are recorded (``clock_pins_over_typ``).
     - Trial T3: ``clock_nets_open_typ`` 0 after every round; the rounds ran for setup alone
   * - DR-41
     - Clock edits in the second and third rounds came after the port registers' reference had been chosen and without the port trim, which the first round alone ran. An upsized tap moved its loads 30 ps earlier on full-9.
     - high
     - After clock edits the functional constraints are read again, and the trim runs in every round; it tries no swap while every port register is within its 0.4 ns target. The slack after the clock edits is printed.
     - Trial T3: the trim read the worst port register at +0.307 and +0.306 ns in rounds 1 and 2 and swapped nothing
   * - DR-42
     - A net listed in two rounds could get a second halfway buffer in series with the first, each stage above loads that the round's repairs see only on estimates. A net driven from a port stopped the ECO with an error.
     - medium
     - A net that a buffer of an earlier round drives or loads is reported and left, and so is a port-driven net.
     - Trial T3: no net was listed after the first round, so the rule was not exercised there
   * - DR-43
     - The round rule read the flow's extraction against +0.05 ns, while the flow agrees with sign-off within 5 ps, so a round ending between +0.050 and +0.054 ns could stop and miss +0.05 ns at sign-off. The last round could end with a miss that nothing printed, and a build that stopped after two rounds kept an earlier build's round-3 files.
     - medium
     - A round under +0.055 ns goes on. Every round writes its number into ``eco.txt`` and prints each target it missed, the last round as a miss; round 1 deletes the round files of an earlier build.
     - Trial T3: rounds at -0.111, -0.041 and +0.059 ns extracted, each printing what it missed, and ``eco_round 3`` in its record
   * - DR-44
     - Half load spends 9.73% of full load in every run (fixed share 2 x half - full, full-10: 2.843 mW), and 54.0% allows 8.0%. The bench runs half load at full load's spacing on every other tone, so per-tone costs cancel in the ratio, and about 0.25 mW of the flops' excess at half load comes from how the power tool weights a clock edge by the registers' average data state. What every run spends is the always-on trunk (1.414 mW, 0.70 mW of it the heads and leaves of ungated registers) and the 55 ungated flops (0.284 mW).
     - high
     - Twenty-nine control flops move behind four clock gates of their own, each enabled in every cycle in which a register behind it could change and throughout a core reset: the delayed memory-test strobes of ``coef_store`` (``u_strobe_gate``), the table state, slot and memory-test edges, acknowledge and ``regs_reset_q`` of ``table_ctrl`` (``u_control_gate``), ``llr_valid`` and the credit return of ``egress`` (``u_valid_gate``), and the credits and ``sc_ready`` of ``ingress`` (``u_control_gate``). Each gate has a cover assertion. The estimate from full-10's per-cell power is idle 1.40 mW, half load 53.7% of 28.59 mW, and 99.72% of flops gated.
     - Bench runs on the changed RTL (11 of 11 pass with assertions on; the power records' inputs and transfers equal full-10's). An independent review ran the bench with one enable term switched off at a time: the assertion fired for ``credit_return``, ``|bist_show_q``, ``swap_pending`` and ``ready_hold ^ sc_ready``, while ``cmd_ack & regs_reset_q`` is redundant, because ``cmd_req`` drops when the register logic resets and ``cmd_req ^ cmd_ack`` then opens the gate, and is kept. The measured power is the release candidate's ``make power-ratio``
   * - DR-45
     - The new gates take their clock off a trunk tap 1.7 to 2.5 ns ahead of the registers that sampled their enables before, and several enables start at ports (``bist_en``, ``mac_slot``, ``bist_ren``, ``sc_valid``), at the register domain (``cmd_req``, ``regs_early_rst_n``) or at the core reset. The flow's enable repair only gives back delay cells on ungated heads, which these paths no longer have.
     - high
     - None in the RTL before a measurement. The enables' slack at the clock stage and the global route of the first build decides whether the ``ingress`` and ``table_ctrl`` gates stay; without margin their flops go back to the free clock. At the global route of flow run ``full-12`` (ab38bc3) the ``ingress`` gate's enable read -0.081 ns, from ``bist_en`` at the north pins through ``sc_ready``'s next value to the west edge, under the routing gate's -0.05 ns, so its 5 flops went back to the free clock. The ``table_ctrl`` gate read +0.08 ns and the ``coef_store`` strobe gate +0.14 ns there, and stay, because clock-gate enables from ports read 0.2 to 0.3 ns better once routed and extracted on full-10.
     - Global route of ``full-12``: ``u_ingress.u_control_gate`` -0.081 ns, ``u_chan_prep.u_unit_gate`` -0.01 ns, ``u_table_ctrl.u_control_gate`` +0.08 ns, ``u_coef_store.u_strobe_gate`` +0.14 ns. The release candidate without the ``ingress`` gate is recorded in runs/full-11.rst
   * - DR-46
     - Nineteen of the 29 moved flops are on port paths (``slot_q``, ``bist_q``, ``table_valid``, ``active_table``, ``swap_pending``, ``cmd_error``, ``credits``, ``sc_ready``, ``llr_valid``, ``credit_return``, ``bist_read_q``), and they now hang below small gates near the trunk. The clock stage moves only late port registers, so an early one would first show at sign-off.
     - medium
     - None in the RTL; the port skew is read at the global route (``port_offset_ns``) and judged at sign-off.
     - The release candidate's global route and sign-off (see the run record)
   * - DR-47
     - The ECO's first round only sized, towards +0.1 ns, and gained 10 to 18 ps on full-10's routed database (full-10: -0.121 to -0.103 ns; trial T3: to -0.111 ns), while the second rounds, which aim at +0.2 ns and may buffer the worst endpoints, gained 70 to 100 ps. With setup to be met by +0.05 ns within two rounds, the first round has to count.
     - medium
     - Every round aims at +0.2 ns and may buffer the worst endpoints, at most 0.1% of the cells.
     - Trial T4 (this ECO on flow run ``full-11``'s detailed route) and the release candidate (see runs/full-11.rst)
   * - DR-48
     - A unit gate takes its clock at its trunk tap, 0.5 to 1.2 ns into the tree, while the input delays of the ports count from the mean register, about 3.5 ns in. An enable from a port then has about 0.6 ns from the pin to the gate. Flow run ``full-13``'s clock stage (c2a501a) read -0.89 ns at ``u_table_ctrl.u_control_gate`` from ``mac_slot``, -0.52 ns at ``u_chan_prep.u_unit_gate`` and -0.44 ns at ``u_table_ctrl.u_entry_gate`` from ``bist_en`` and ``cmd_req``, and -0.14 ns at ``u_coef_store.u_strobe_gate`` from ``bist_ren``, and ``full-12``'s global route -0.081 ns at ``u_ingress.u_control_gate``. The enable repair of the clock stage only gives back cells on ungated heads.
     - high
     - A unit gate whose enable still misses 0.3 ns takes cells off the delay chain right below it and puts the same cells ahead of its clock pin, so its registers keep their arrival and the enable gains the delay, less the 5% early derate (818792e, 110741d). The moved cells run in every cycle, 5 to 8 uW each. The ``ingress`` control gate is built again with it.
     - The release candidate's clock stage and global route (runs/full-11.rst)
   * - DR-49
     - In an independent review of 818792e before it was built: the clock stage still reads the input delays from the ideal edge, so a port enable read about one mean register arrival too well and the step would not have fired for it; the chain was rebuilt from its summed delay, which can round to one more long cell; the port trim (clock_trim.tcl) would have swapped the moved cells, since it takes every ``clock_delay_*`` cell above a port register; and the insertion followed direct database edits without new parasitics (EST-0104).
     - high
     - A path from a port is charged the mean register arrival of its clock, the removed masters are inserted again one for one as ``clock_enable_delay_*``, parasitics are estimated between removal and insertion, and a gate whose chain is too short prints a warning (110741d). Stale comments that say a unit gate's clock comes straight off its tap (clock.tcl, and the sizing note of clock_tree.tcl) are still in place, so that release 1.3's flow inputs stay as built.
     - The release candidate's clock stage log (runs/full-11.rst)
   * - DR-50
     - Noise-free 256-QAM through strongly coupled channels was misdetected. With the strong column's norm scaled into [1024, 2048), z0 = (r11 s1 + r12 s2) / 16 reaches about 4,630 in a part, and rotation saturated it at 2,047, so the first level decided from a clipped centre. Noise-free traffic through channels of condition number below 4 gave 365 wrong bits of 2,992,716, all on subcarriers with 256-QAM and a saturated part of z.
     - high
     - Rotation narrows z0 to 14 bits and z1 stays at 12. The lanes sum the level 3 and 4 centre term in 19 bits and saturate it to 18, which leaves every child as the exact sum would. The specification states the range of H over which every noise-free subcarrier is detected (745b8d1, 15d03f8).
     - ``boundary_cases`` (``noiseless_256qam``: 16 noise-free 256-QAM subcarriers through the channel of the failing case, every LLR sign checked against the bits sent; LLR 14 was negative before 745b8d1), the ``extreme`` vectors (16 noise-free 256-QAM subcarriers with z0 up to 4,407, and 52 visited nodes with a centre term beyond 18 bits), the worked case in model/check_model.py and model/range_study.py (no wrong bit in 55,189,240 over the stated range, 57,862 with a 12-bit z0)
   * - DR-51
     - The ECO kept its last round even when an earlier one was better: full-14's third round read -0.004 ns of setup against +0.027 ns after the second, and its sign-off failed on slack by 4 ps.
     - medium
     - Every round keeps its database, extraction and figures, and the stage ends on the round with the best setup among those with no hold miss and no clock-network pin over 140 ps (57b8f59).
     - The ECO log and kept_round.txt of the release run (runs/full-15.rst)
   * - DR-52
     - On the repaired RTL (flow run ``full-15``) the W row registers were clocked 0.59 ns after the rotation's product registers at the slow corner on the global routes, and the product logic, mostly sg13g2_xor2_1 and sg13g2_xnor2_1 with no stronger size, takes 5.5 ns. Global routing ended at +0.017 ns on ``u_rotate.g_row[1].sum_q``.
     - medium
     - The product gate is held back by one short delay cell through a negative gate lead in the clock stage. The product registers launch only into the rotation's final add, which had +0.29 ns (47c9ebe).
     - Flow run ``full-16``: clock stage +0.225 ns, global route +0.192 ns, the rotation's products no longer among the worst endpoints (runs/full-15.rst)
   * - DR-53
     - Nets across an SRAM macro's edge broke the antenna rule in the GDS while check_antennas passed, since it takes a macro pin's gate and metal from the LEF and not the macro's inner wire, up to 41% of the limit. The kit's antenna deck passes most of them, since it counts a driver that only a higher metal joins. Read with the kit's antenna deck made strict, release 1.3 (flow run ``full-16``) had two: into ``A_BIST_ADDR[7]`` of table A's R macro (253 against 200 on Metal4) and into ``A_ADDR[6]`` of table B's R macro (229 on Metal3). A new route moves such faults to other nets.
     - high
     - Every macro input and every gate that a macro output drives has a diode of its own beside it (flow/macro_diodes.tcl, ac82e80 and 013b255; specification, Routing and ECO). ``make antenna-strict`` runs the strict deck on the GDS as an own check of sign-off.
     - ``make antenna-strict-bad`` (a gate under 1,000 um of Metal2 and a gate whose diode only Metal3 joins fail, the gate with its diode joined on Metal2 passes). Flow run ``full-17``'s global route holds 1,813 diodes, each target's own within 24.2 um of a macro pin or 10.0 um of a gate, and its ECO found none missing; the strict check passes on its final GDS, with one gate pair at 202.4 standing below 220, and its sign-off (release 1.4) gave SIGNOFF PASS (runs/full-17.rst)
