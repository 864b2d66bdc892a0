Design review
=============

The plan was reviewed before design work began, from the statement of work and the plan alone, by working concrete cases through it. A second pass over the plan followed later. Each row gives the failing case that was found, its severity, the fix in the design or the reason for none, and the testbench run or script that covers it. Testbench runs are named by their ``+test=`` argument.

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
     - ``core_reset`` (core reset during channel preparation in traffic, ``sc_ready`` low until the swap, no LLR from the torn table) and the ``sc_ready`` monitor of every run from power-up
   * - DR-2
     - A memory-test read left ``bist_rdata`` stale because the read register's clock gate opened only for functional reads, and ``bist_en`` in traffic dropped channel-preparation writes.
     - high
     - The read register's gate also opens for the delayed memory-test strobe, which is not reset. Memory test is exclusive and leaves no table in use.
     - ``memory`` (all six macros written and read with ``rst_n`` low, read-back two cycles after the strobe, then a new table needed), and ``resets``
   * - DR-3
     - An asynchronous reset edge close to a clock edge could tear the staging copy or leave the register domain acting on a core that had already reset.
     - high
     - Both resets are synchronized at assertion and release, so every reset effect at a crossing, a macro pin or a port is a timed path.
     - ``resets`` (each reset alone and both at the minimum length from random states, swept over every cycle of a command and a staging copy, an access in the first cycle after each reset). Recovery and removal run in sign-off timing: in full-3 removal misses by 0.000125 ns from ``axi_aresetn`` in shift mode at the fast corner (0.103 ns in full-2) and passes in the functional mode, where the reset inputs are timed by a maximum delay
   * - DR-4
     - A core reset close to a write edge changed a macro's address inside its hold window, so a write could land at another address.
     - medium
     - Macro strobes, address and data come only from flops reset by the synchronized reset.
     - ``core_reset`` (core reset at each cycle of a channel-preparation write, other entries read back unchanged through the memory-test pins)
   * - DR-5
     - A core-side register access during a core reset either waited without limit or was accepted and lost.
     - medium
     - Commands are core-side state. During a core reset such an access completes at once with SLVERR and no effect.
     - ``core_reset`` and ``registers`` (status, staging and command registers during and right after a core reset)
   * - DR-6
     - The latency table had the macro read one cycle too early.
     - medium
     - The pipeline table counts the macro's own sampling edge, giving 32 cycles with 4 in reserve.
     - ``workload``, figure ``bench_latency_cycles`` = 33, with the exact latency asserted on every subcarrier
   * - DR-7
     - With credits as the only acceptance rule, a source holding ``sc_valid`` high accepted tones on consecutive edges, colliding in rotation and in a lane.
     - medium
     - ``sc_ready`` also follows the issue rate, one accept every 4 cycles with two lanes.
     - ``workload`` with ``sc_valid`` held high, figure ``bench_symbol_cycles`` = 4,093
   * - DR-8
     - With 90% of flops gated and the clock trunk always running, idle power was estimated at 23% and half load at 61% of full load.
     - high
     - 98% of flops gated, two-level gating with unit gates that stop the trunk in idle, register block gated by transaction.
     - ``make power-ratio`` (bench activity replayed on the netlist, typical corner): idle 15.48% and half load 58.63% on the routed route trial, idle 17.55% and half load 59.63% on full-1's clock stage, idle 17.70% and half load 59.70% of 39.46 mW on the routed full-2 (extracted wires), idle 16.50% and half load 58.60% of 36.49 mW on the routed full-3, 97.89% of flops gated. Both ratios miss, because the clock tree of sg13g2_buf_16 takes 5.5 of the 7.0 mW at idle and 16.3 mW at full load. A tree of sg13g2_buf_4 had 45% of the clock power but was not balanced (runs/full-2.rst). The trial-1 estimate (5.85% and 54.42%) had no clock tree and a replay whose clock periods were truncated to whole nanoseconds
   * - DR-9
     - Leaving out only the two pass-through stages left the corridor's repeaters and wire in every power run.
     - medium
     - The pass-through is every cell on the nets from ``tx_in`` to ``tx_out``, traced in the routed netlist, and all three power runs drive ``tx_in`` alike.
     - ``scripts/power_ratio.tcl`` traces the pass-through from the ports (863 cells on trial-1) and fails when the trace finds no cell, seen on a copy with ``tx_out`` cut
   * - DR-10
     - The skew that the chip adds between the ``clk`` and ``axi_aclk`` ports was in no budget. A register-to-core path repaired to zero hold slack fails hold by 100 ps if ``axi_aclk`` arrives 150 ps early.
     - high
     - The chip must deliver the two clocks within 100 ps of each other at the ports. The constraints add 100 ps to the setup and hold uncertainty between ``core_clk`` and ``axi_clk``, and hold is repaired with it.
     - ``constraints/mimo_det_func.sdc`` (0.3 ns setup and 0.15 ns hold uncertainty between the clocks), ``signoff run --early`` (trial-1). In the full-2 sign-off no hold check between the clocks misses (the one func hold miss, -0.016 ns, is at an SRAM data pin), while ``make clock-report`` finds the register tree's mean 213 ps late at the slow corner on extracted wires (205 ps in full-3, whose ECO, which sets the register tree's delay on the extracted wires, did not finish; 25 ps in that ECO's trial on full-2's database)
   * - DR-11
     - The partner domain used the first reset synchronizer stage, which is either metastable or too late. The register domain could still trust core return signals that were already cleared, and answer a read with zero and OKAY.
     - high
     - The partner registers only the second stage, and each domain applies its own reset two stages later, on an edge by which the partner has stopped. The minimum reset length of 8 register-clock periods includes the added stages.
     - ``resets`` (ordering of the partner's view against each domain's own reset, swept over both phases of the pin edge)
   * - DR-12
     - A PREP write while a swap waited for its slot change was accepted. The group went to the table that became active at the swap, and the later groups of the same update went to the other table.
     - high
     - A start answers SLVERR with no effect while a swap is pending, so every group of an update lands in the table that is the shadow after the swap.
     - ``table_rules``, part ``swap_pending_start`` (start refused with the swap held by an unchanged ``mac_slot``, PREP read-back and STATUS unchanged a group time later, every subcarrier checked against the prepared table after the slot change, then the start taken into the new shadow and both tables read back through the memory-test pins)
   * - DR-13
     - Firmware started the last group of a table, a core reset of the minimum length aborted it, and firmware then wrote SWAP. With no table in use the swap took effect at once and ``sc_ready`` rose on a half-written table. A swap pending when a memory test began, or written during or after the test, could put the test patterns in use in the same way.
     - high
     - A core reset, a register reset and a memory test set ``STATUS.CORE_WAS_RESET``, and while it is set PREP and SWAP writes answer SLVERR with no effect. Firmware clears it by writing 1 after the reset or the test has ended, and then prepares the table again. A memory test leaves no table in use and drops the swap request.
     - ``table_rules``, part ``reset_before_swap`` (swap and start refused in the first access after the reset and a group time later, flag kept through a write of 1 during the memory test, no accept against test patterns over a slot change, LLRs checked after the table is prepared again), ``registers`` (PREP and SWAP refused after power-up until the flag is cleared) and ``memory`` (flag set by a memory test with the core running)
   * - DR-14
     - After power-up, firmware started the last group and wrote SWAP about 10 cycles later. With no table in use the swap took effect at once, and ``sc_ready`` rose while the group was still being written.
     - high
     - Every swap waits until channel preparation is idle and no start is accepted at the same edge. With no table in use only the wait for a slot change is waived.
     - ``table_rules``, part ``first_swap_waits`` (STATUS shows the swap pending with the group running, ``sc_ready`` low while PREP reads busy, the last group's subcarriers first in the queue and checked against the model), and ``swap`` (a group running across the slot change holds the swap)
