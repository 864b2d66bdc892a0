mimo_det integration notes
==========================

mimo_det is delivered as a hard macro of 2,330.88 x 1,564.92 um with its pins on the west, north and east edges, its own supply straps on TopMetal1 and nothing on TopMetal2. These notes give the chip team what it needs to place, route, clock and power the block. The port behaviour is specified in *mimo_det interface*. The figures below come from flow run ``full-17``, a ``make signoff SIGNOFF_ARGS=--record`` at commit 655fd19 on a build whose synthesis, floorplan and power grid were copied from a build of adb10c8 with the same inputs, whose placement and clock stages were built at commit ac82e80 and whose later stages were built at commit 2e47974. The RTL and flow inputs of those commits equal those of the current head for the stages that each built.

The block is signed off. Sign-off of full-17 (release 1.4) gave SIGNOFF PASS, with 28 checks passed (clocks, setup and hold among them), none failed and none left unrun. Sign-off in release mode (``signoff run --release``) on the same build also gave SIGNOFF PASS, with 29 checks passed. The lock check was not applicable in either run, because neither clone that ran them had a locked copy of the limits to compare with. The limits file of the release equals the locked copy. In both runs DRC and LVS took the SRAMs as the kit's black boxes and DRC did not check density, and the release run also left out the kit's extra DRC rules, as it does for a block of over 10,000 cells. Every one of the project's own checks passed as well: utilization, the clock report (no pin of the clock network over 150 ps at the typical corner; the worst is 130 ps, and 91 ps at a register or macro clock pin), views, TopMetal2, scan shift, reset X-propagation, power ratios and the strict antenna check (one gate pair at 202.4, which stands below 220).

Views
-----

``make views`` writes every view from the final database into ``build/mimo_det/views/`` and reads each one back, and ``make signoff`` runs it with the other own checks. On full-17 every view was written and read back without a miss. No view is kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back by
   * - ``mimo_det.gds``
     - Layout with the kit's cell and SRAM layouts, top cell ``mimo_det``
     - KLayout: one top cell, outline, layers in the kit's map, one label for each LEF pin on that pin's layer and shape
   * - ``mimo_det.lef``
     - Abstract: size, pins, obstructions
     - OpenROAD against the database: pin sides and layers, supply straps, obstructions, nothing on TopMetal2
   * - ``mimo_det_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models in the functional mode, with the clock pins' insertion delay
     - OpenSTA: pins and directions against the routed netlist's ports, insertion falling from slow to fast
   * - ``mimo_det.v``
     - Routed netlist without fill, for simulation and timing
     - OpenSTA: linked, ports against the LEF, cell count against the database
   * - ``mimo_det_physical.v``
     - Routed netlist with fill and supply connections, for LVS
     - OpenROAD: linked against the LEFs, instance count against the database
   * - ``mimo_det_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Extracted parasitics
     - OpenSTA: every driver with a load annotated
   * - ``mimo_det_func.sdc``, ``mimo_det_shift.sdc``
     - Constraints of both modes
     - OpenSTA: read on the routed netlist without a warning, clocks and periods

The kit's extraction rules hold a single RC model, so the three SPEF files carry the same parasitics under each corner's name. Sign-off scales that capacitance by 1.12 at the slow corner and 0.88 at the fast corner, while the timing models and the clock report read it unscaled. The SDC files are written by ``write_sdc`` from ``constraints/`` on the final database, so they stand alone and name the reference register of every port delay (see Port budgets below). The timing models are written one corner a session, because with several corners loaded the fast model gets slow delays, and from the functional constraints without ``set_driving_cell``, because the timing model would otherwise count the clock port's driver into every arc.

Each read-back check was seen to fail once on a broken copy of one view (``make views-bad``): a LEF without the pin ``llr_valid``, with ``tx_in[0]`` moved 10 um off the west edge, with one TopMetal1 gap left open and with an obstruction on TopMetal2, a physical netlist without one fill cell, a netlist without the port ``llr_valid``, a slow SPEF without its first net, a functional SDC naming a port ``sc_vaild``, a slow Liberty without ``llr_ready`` and a GDS without the label of ``llr_valid``.

Outline
-------

The block is a rectangle with its origin at the lower-left corner of the die, so the LEF's ``FOREIGN mimo_det 0 0`` and the GDS top cell share one origin. The outline was resized for full-6 to give 54% utilization in a 3:2 outline, as derived in *mimo_det specification*, Floorplan. The outline has not changed since. The routed block of full-17 fills 53.42% of the core, counting standard cells without fill plus macros (``make utilization``).

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
   * - Die (LEF ``SIZE``, GDS ``prBoundary``)
     - 0, 0
     - 2,330.88, 1,564.92
   * - Core area
     - 10.08, 11.34
     - 2,320.80, 1,553.58

In full-17, as in full-6, the four 256x48 macros sit in two rows of two in the north-west, from x = 70.08 um to 1,323.20 um, with 60.16 um between the two macros of each row. Table A's row runs from y = 1,432.62 um to 1,551.40 um, just below the core's north edge, and table B's row from y = 1,190.70 um to 1,309.48 um, so the channel between them is 123.14 um high. The two 256x64 macros sit on the south edge of the core, 5.12 um apart, from x = 378.24 um to 1,952.32 um and from y = 11.34 um to 130.12 um. The chip sees none of them through the abstract.

Pins
----

Signal pins are 0.2 um wide and 0.72 um deep. They sit on Metal3 on the west and east edges and on Metal2 on the north edge, where they stay east of the W macros and their halo. The table, taken from the abstract of full-17, gives each port's edge and the span of its pin centres along that edge (y on the west and east edges, x on the north edge), counted from the die's origin. Buses on the north edge are interleaved with each other, so their spans overlap.

.. include:: integration_pins.inc

The table is generated from the LEF of a run by ``make pin-table PIN_TABLE_RUN=<run>``, after ``make views``.

Clocks
------

Both clocks come from one source with their rising edges aligned. The chip may deliver them to the two ports up to 100 ps apart, and the block's constraints already add that skew to every path between the domains.

.. list-table::
   :header-rows: 1

   * - Port
     - SDC clock
     - Period (func)
     - Period (shift)
   * - ``clk``
     - ``core_clk``
     - 6.667 ns (150 MHz), constrained as 6.6665 ns
     - 20 ns
   * - ``axi_aclk``
     - ``axi_clk``
     - 13.333 ns (75 MHz)
     - 20 ns

The core period is constrained 0.5 ps short so that it is exactly half the register period. The insertion delay below is the earliest and latest register clock pin behind each port in the timing models of full-17 (the minimum and maximum clock tree path of each Liberty clock pin). The models are written from the functional constraints without a driver on the clock ports.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``axi_aclk`` (ns)
   * - slow (1.08 V, 125 C)
     - 2.178 to 3.329
     - 3.035 to 3.358
   * - typical (1.2 V, 25 C)
     - 1.388 to 2.166
     - 1.896 to 2.139
   * - fast (1.32 V, -40 C)
     - 0.967 to 1.476
     - 1.277 to 1.436

The second table gives each clock's registers and their mean arrival, each register's arrival taken halfway between its early and late arrival with 5% on-chip variation (``make clock-report`` on full-17). The ``core_clk`` means include the clock pins of the six macros.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Mean arrival, slow (ns)
     - Mean arrival, fast (ns)
   * - ``core_clk``
     - 9,466
     - 2.829
     - 1.265
   * - ``axi_clk``
     - 207
     - 3.225
     - 1.378

Sign-off takes these means at its own capacitance scale, which gives 2.903 ns (slow) and 1.230 ns (fast) for ``core_clk`` and 3.273 ns and 1.359 ns for ``axi_clk`` on full-17. The port budgets count from these.

In full-17 the register tree's mean arrival lies 396 ps after the core tree's at the slow corner, 204 ps at the typical corner and 113 ps at the fast corner (``make clock-report``). The offset is reported and not judged. Every path between the domains is timed with both trees' real arrivals and the chip's 100 ps of port skew in its uncertainty, so the crossings' slack decides. Sign-off of full-17 met setup and hold on all of them. The offset does not change what the chip must deliver.

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the register domain. Both are active low and asynchronous at the pin, and each feeds only the first stage of its own synchronizer, so both may be asserted and released at any time. Each must be held low for at least 8 register-clock periods (107 ns) with both clocks running, alone or together. In the functional constraints the reset pins have a bound of one core period to the first stage and no hold check. In shift mode ``scan_mode`` bypasses the synchronizers and both pins are timed as ordinary inputs.

Port budgets
------------

Every port delay counts from the clock arrival at one register of the block, the one nearest the clock's mean arrival, whose clock pin the written SDC names with ``-reference_pin``. The chip therefore gets its share of each path if it clocks the registers on the other side of the port at the block's mean arrival given above. Minimum delays are 0 ns on every port. The constraints assume an sg13g2_buf_4 driving every input and 20 fF on every output, and the chip must stay within both or time the ports again with its own drivers and wires.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - Subcarrier input and slot
     - ``sc_valid``, ``sc_sample``, ``sc_tone``, ``sc_qam``, ``mac_slot`` in, ``sc_ready`` out
     - ``core_clk``
     - 2.7
     - 2.7
   * - LLR output
     - ``llr_valid``, ``llr_data``, ``llr_count``, ``llr_tone`` out, ``llr_ready`` in
     - ``core_clk``
     - 2.7
     - 2.7
   * - Pass-through
     - ``tx_in``, ``tx_out``
     - ``core_clk``
     - 3.6
     - 3.6
   * - Memory test
     - ``bist_*``
     - ``core_clk``
     - 2.7
     - 2.7
   * - Scan (func)
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 2.7
     - 2.7
   * - Register port
     - ``s_axi_*``
     - ``axi_clk``
     - 6.7
     - 6.7
   * - Every port (shift)
     - all but the clocks
     - both
     - 10.0
     - 10.0

A budget is the time that the chip's side of the path takes, so an input with 2.7 ns must arrive at the pin at most 2.7 ns after the clock edge reaches the reference register, and an output leaves the chip's side 2.7 ns to reach its register.

Sign-off of full-17 found the block's side of every port path met at the slow, typical and fast corners in both modes. The tightest output is ``bist_rdata[23]``, with 1.42 ns to spare at the slow corner. The memory-test read data leaves a 64-bit register, the last of its three cycles of read latency (see *mimo_det interface*, Memory test). The flow does not fix that register's place, and in full-9 (as in full-6) half of its bits sit within 80 um of their pins (x plus y distance) and the farthest about 750 um away. The least hold margin at an output is 0.158 ns (``tx_out[77]``, fast corner, full-17).

Sign-off also bounds how far a register at a port is clocked from its clock's mean arrival, at 0.5 ns in the functional mode and 0.6 ns in shift mode. In full-17 no port register exceeds it at any corner in either mode. The worst of the 507 ``core_clk`` port registers in the functional mode is ``u_coef_store.bist_rdata[63]``, at 0.313 ns after the mean at the slow corner, and it is also the worst of the 665 in shift mode. The worst ``axi_clk`` port register is 0.170 ns after its mean. The slack above counts every register's real arrival, so the chip's budgets do not depend on this bound.

Memory test
-----------

The chip's memory-test controller drives the six macros through the ``bist_*`` pins on the north edge. The rules for raising ``bist_en``, the macro numbering and the read-back timing are specified in *mimo_det interface*, Memory test and Macro numbering. The memory-test pins run on ``core_clk`` with the 2.7 ns budgets above.

Scan
----

The block has four scan chains from ``scan_in[i]`` to ``scan_out[i]``. In full-17 each chain holds 2,418 flops (``make scan-shift``). Chain 0 starts with the register domain and passes to the core domain through one lockup latch, and every chain ends in the core domain.

Shift runs at 50 MHz on both clocks with ``scan_en`` and ``scan_mode`` high, which selects every flop's scan input, opens every clock gate and bypasses the reset synchronizers. In functional use the chip must hold both pins low. The constraints cover the functional and shift modes only, so capture at speed is not timed.

Pass-through
------------

The transmit bus ``tx_in[95:0]`` enters on the west edge and leaves as ``tx_out[95:0]`` on the east edge, exactly two ``clk`` cycles later. Each of its two flop stages sits at its own edge, so the hop between them crosses the block in a whole cycle, and the chip sees only the 3.6 ns port budgets. The stages have no reset and no clock gate, so ``tx_out`` is unknown for two cycles after power-up.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, brought out as 31 TopMetal1 straps each. The straps are 2.2 um wide and run south to north from y = 11.12 um to 1,553.80 um, and some ``VSS`` straps reach 0.41 um further at either end (down to y = 10.71 um and up to 1,554.21 um). Each ``VSS`` strap has a ``VDD`` strap 5 um east of it, and the pairs repeat every 75.6 um, from x = 28.98 um to 2,306.38 um. These are the straps of full-17's abstract, which is the same as full-6's.

The chip feeds the block from TopMetal2 rails that run west to east across the straps, with TopVia2 at every crossing. Every strap must be crossed by rails of its own net. The kit's TM2.bR spacing (5 um between TopMetal2 lines wider than 5 um that run side by side for over 50 um) applies to those rails.

The specification allows a static drop of 2% per rail, and since the chip's drop to the straps and the block's own drop add, the two share it. In full-17 the block's own drop is 0.087% on ``VSS`` (1.04 mV) and 0.087% on ``VDD`` (1.05 mV), with every strap held at the ideal supply over its whole length (sign-off ``ir``). That leaves the chip about 1.91% per rail up to the straps, as long as its rails cross the straps densely enough to keep the straps near ideal.

What the block blocks
---------------------

The abstract obstructs Metal1 to Metal5 over the whole outline, and TopMetal1 everywhere except on the supply straps, so the chip can route over the block only on TopMetal2. The GDS of full-17 holds no TopMetal2 shape (``make topmetal2``, reading every TopMetal2 purpose of the kit's layer map through the whole hierarchy, SRAM layouts included).

Power
-----

The table gives full-17's power from the bench's idle, half-load and full-load runs replayed on the routed netlist, at the typical corner on extracted wires (``make power-ratio``). The clock tree, clock gates, flops and logic are the detector's own standard cells, which the specification's ratios compare. The pass-through is every cell on the nets from ``tx_in`` to ``tx_out`` (1,161 cells, 48 of them clock leaves), and all three runs drive ``tx_in`` alike.

The macros' row is an estimate, because it rests on the SRAM's Liberty model, with ``A_MEN`` taken as ``A_REN | A_WEN`` as the tables drive it. Left to itself, the tool weighs each kind of access by the duties of ``A_MEN`` and ``A_REN`` as if they were independent. It would count a read at duty(MEN) x duty(REN), about six times too few, and that is why sign-off's power run of full-17 gives the macros only 0.44 mW at full load. The tool gives the macro outputs no activity, so the switching on the ``A_DOUT`` nets is not in the row.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Idle
     - Half load
     - Full load
   * - Clock tree
     - 0.939
     - 3.570
     - 6.200
   * - Clock gates
     - 0.084
     - 0.220
     - 0.349
   * - Flops behind gates
     - 0.012
     - 6.914
     - 13.209
   * - Ungated flops
     - 0.097
     - 0.097
     - 0.097
   * - Logic
     - 0.267
     - 4.727
     - 9.062
   * - Detector
     - 1.399
     - 15.528
     - 28.917
   * - Pass-through
     - 6.500
     - 6.500
     - 6.501
   * - Macros (estimate)
     - 0.001
     - 1.387
     - 2.773

Idle is 4.84% and half load 53.70% of full load, against the specification's 15% and 55%, and 99.73% of the detector's flops (9,454 of 9,480) are behind clock gates. Sign-off's own power run of full-17 (``power``, the full-load run at the typical corner) gives 35.35 mW for the whole block, macros and pass-through included.
