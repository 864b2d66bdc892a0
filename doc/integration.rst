mimo_det integration notes
==========================

mimo_det is delivered as a hard macro of 2,360.16 x 1,583.82 um with its pins on the west, north and east edges, its own supply straps on TopMetal1 and nothing on TopMetal2. These notes give the chip team what it needs to place, route, clock and power the block. The port behaviour is specified in *mimo_det interface*, and the figures below come from flow run ``full-3`` unless another run is named. The block is not signed off yet, so full-3's timing and power figures will change with the final run.

Views
-----

``make views`` writes every view from the final database into ``build/mimo_det/views/`` and reads each one back, and ``make signoff`` runs it with the other own checks. No view is kept in the repository.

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

The kit's extraction rules hold a single RC model, so the three SPEF files carry the same parasitics under each corner's name. The SDC files are written by ``write_sdc`` from ``constraints/`` on the final database, so they stand alone and name the reference register of every port delay (see Port budgets below). The timing models are written one corner a session, because with several corners loaded the fast model gets slow delays, and from the functional constraints without ``set_driving_cell``, because the timing model would otherwise count the clock port's driver into every arc.

Each read-back check was seen to fail once on a broken copy of one view (``make views-bad``): a LEF without the pin ``llr_valid``, with ``tx_in[0]`` moved 10 um off the west edge, with one TopMetal1 gap left open and with an obstruction on TopMetal2, a physical netlist without one fill cell, a netlist without the port ``llr_valid``, a slow SPEF without its first net, a functional SDC naming a port ``sc_vaild``, a slow Liberty without ``llr_ready`` and a GDS without the label of ``llr_valid``.

Outline
-------

The block is a rectangle with its origin at the lower-left corner of the die, so the LEF's ``FOREIGN mimo_det 0 0`` and the GDS top cell share one origin. The size follows from 54% utilization in a 3:2 outline, derived in *mimo_det specification*, Floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
   * - Die (LEF ``SIZE``, GDS ``prBoundary``)
     - 0, 0
     - 2,360.16, 1,583.82
   * - Core area
     - 10.08, 11.34
     - 2,350.08, 1,572.48

In flow run full-3 the four 256x48 macros sat in two rows of two in the north-west, from x = 70.08 um to 1,268.00 um and from y = 1,209.60 um up to the core's north edge, and the two 256x64 macros on the south edge of the core from x = 393.12 um to 1,967.20 um. The floorplan now leaves 60 um between the two macros of each row, so the rows end at about x = 1,323 um. The chip sees none of them through the abstract.

Pins
----

Signal pins are 0.2 um wide and 0.72 um deep. They sit on Metal3 on the west and east edges and on Metal2 on the north edge, where they stay east of the W macros. The table gives each port's edge and the span of its pin centres along that edge (y on the west and east edges, x on the north edge), counted from the die's origin. Buses on the north edge are interleaved with each other, so their spans overlap.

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

The core period is constrained 0.5 ps short so that it is exactly half the register period. The insertion delay below is the earliest and latest register clock pin behind each port in the timing models of full-3, with the functional constraints' 5% on-chip variation. The mean register arrival in the second table is the one that the port budgets count from.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``axi_aclk`` (ns)
   * - slow (1.08 V, 125 C)
     - 3.314 to 4.291
     - 4.094 to 4.279
   * - typical (1.2 V, 25 C)
     - 2.124 to 2.860
     - 2.589 to 2.719
   * - fast (1.32 V, -40 C)
     - 1.490 to 2.049
     - 1.790 to 1.880

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Mean arrival, slow (ns)
     - Mean arrival, fast (ns)
   * - ``core_clk``
     - 8,621
     - 4.026
     - 1.755
   * - ``axi_clk``
     - 207
     - 4.232
     - 1.820

In full-3 the register tree arrives about 205 ps after the core tree at the slow corner (``make clock-report``), against the block's own target of 100 ps. This is an open item of the block and does not change what the chip must deliver.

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

A budget is the time that the chip's side of the path takes, so an input with 2.7 ns must arrive at the pin at most 2.7 ns after the clock edge reaches the reference register, and an output leaves the chip's side 2.7 ns to reach its register. In full-3 the block still misses its own side of the ``bist_rdata`` outputs by 0.755 ns at the slow corner. The read data has since been given a register beside the pins, and no flow run has built that yet.

Memory test
-----------

The chip's memory-test controller drives the six macros through the ``bist_*`` pins on the north edge while ``bist_en`` is high, and the chip raises ``bist_en`` only while the detector is idle. ``bist_men``, ``bist_wen`` and ``bist_ren`` carry one bit a macro, numbered as in *mimo_det interface*, Macro numbering, and ``bist_addr``, ``bist_wdata`` and ``bist_wmask`` are common to all six. A read strobed in one cycle shows on ``bist_rdata`` three cycles later and stays there until the next read shows, and several read strobes at once give the OR of their data. The read-back works with ``rst_n`` held low. The memory-test pins run on ``core_clk`` with the 2.7 ns budgets above.

Scan
----

The block has four scan chains from ``scan_in[i]`` to ``scan_out[i]``. In full-3 chains 0 to 2 hold 2,207 flops and chain 3 holds 2,206 (``make scan-shift``). Chain 0 starts with the register domain and passes to the core domain through one lockup latch, and every chain ends in the core domain.

Shift runs at 50 MHz on both clocks with ``scan_en`` and ``scan_mode`` high, which selects every flop's scan input, opens every clock gate and bypasses the reset synchronizers. In functional use the chip must hold both pins low. The constraints cover the functional and shift modes only, so capture at speed is not timed.

Pass-through
------------

The transmit bus ``tx_in[95:0]`` enters on the west edge and leaves as ``tx_out[95:0]`` on the east edge, exactly two ``clk`` cycles later. Each of its two flop stages sits at its own edge, so the hop between them crosses the block in a whole cycle, and the chip sees only the 3.6 ns port budgets. The stages have no reset and no clock gate, so ``tx_out`` is unknown for two cycles after power-up.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, brought out as 31 TopMetal1 straps each. The straps are 2.2 um wide and run south to north from y = 11.12 um to about 1,573 um. Each ``VSS`` strap has a ``VDD`` strap 5 um east of it, and the pairs repeat every 75.6 um, from x = 28.98 um to 2,306.38 um.

The chip feeds the block from TopMetal2 rails that run west to east across the straps, with TopVia2 at every crossing. Every strap must be crossed by rails of its own net. The kit's TM2.bR spacing (5 um between TopMetal2 lines wider than 5 um that run side by side for over 50 um) applies to those rails.

The specification allows a static drop of 2% per rail, and since the chip's drop to the straps and the block's own drop add, the two share it. In full-3 the block's own drop was 0.246% on ``VSS`` (2.95 mV) and 0.087% on ``VDD`` (1.04 mV), with every strap held at the ideal supply over its whole length (sign-off ``ir``). That leaves the chip about 1.75% per rail up to the straps, as long as its rails cross the straps densely enough to keep the straps near ideal.

What the block blocks
---------------------

The abstract obstructs Metal1 to Metal5 over the whole outline, and TopMetal1 everywhere except on the supply straps, so the chip can route over the block only on TopMetal2. The GDS holds no TopMetal2 shape (``make topmetal2`` on full-3, reading every TopMetal2 purpose of the kit's layer map through the whole hierarchy, SRAM layouts included).

Power
-----

The table gives full-3's power from the bench's idle, half-load and full-load runs replayed on the routed netlist, at the typical corner on extracted wires (``make power-ratio``). The clock tree, clock gates, flops and logic are the detector's own standard cells. The pass-through and the macros are left out of that run, so their rows stay empty until a run reports them. The macros' figure at full load comes from sign-off's own power run of full-3 (``power``, workload at the typical corner) and is an estimate, because it rests on the SRAM's Liberty model and on simulated activity at its pins.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Idle
     - Half load
     - Full load
   * - Clock tree
     - 4.427
     - 9.753
     - 15.078
   * - Clock gates
     - 0.068
     - 0.227
     - 0.379
   * - Flops behind gates
     - 0.016
     - 5.132
     - 10.134
   * - Ungated flops
     - 1.078
     - 1.137
     - 1.200
   * - Logic
     - 0.431
     - 5.133
     - 9.696
   * - Detector
     - 6.020
     - 21.382
     - 36.488
   * - Pass-through
     - not reported
     - not reported
     - not reported
   * - Macros
     - not reported
     - not reported
     - 0.44 (estimate)

Idle is 16.50% and half load 58.60% of full load, against the specification's 15% and 55%, and 97.89% of the detector's flops are behind clock gates. Sign-off's power run of full-3 gives 44.41 mW for the whole block at full load, macros and pass-through included.
