mimo_det interface
==================

This page gives what is seen at the ports and registers of mimo_det, in enough detail to verify the block from them. The arithmetic behind the LLRs is in the specification (*mimo_det specification*), and the Python model in ``model/`` is its executable form.

Clocks and resets
-----------------

Both clocks come from one source with rising edges aligned. The chip must deliver them to the block's ports within 100 ps of each other, and the block's constraints add that skew to every path between them.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 150 MHz (6.667 ns), SDC clock ``core_clk``
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin
   * - ``axi_aclk``
     - in
     - Register clock, 75 MHz (13.333 ns), SDC clock ``axi_clk``, every rising edge on a rising edge of ``clk``
   * - ``axi_aresetn``
     - in
     - Register reset, active low, asynchronous at the pin

Each reset must be held low for at least 8 register-clock periods (107 ns), with both clocks running. Both may be asserted together. What each reset alone does is described under Resets below.

Ports
-----

Every input is sampled, and every output launched, on the rising edge of its clock. All buses are little-endian bit vectors.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``sc_valid``
     - 1
     - in
     - clk
     - Subcarrier input valid
   * - ``sc_ready``
     - 1
     - out
     - clk
     - Subcarrier input ready, driven by a flop
   * - ``sc_sample``
     - 48
     - in
     - clk
     - Received vector: y0 real [11:0], y0 imaginary [23:12], y1 real [35:24], y1 imaginary [47:36], 12-bit two's complement each
   * - ``sc_tone``
     - 10
     - in
     - clk
     - Tone index 0 to 1023. Bits [9:4] select the tone group
   * - ``sc_qam``
     - 4
     - in
     - clk
     - Constellation of stream 0 [1:0] and stream 1 [3:2]: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - ``mac_slot``
     - 2
     - in
     - clk
     - Noise slot index from the MAC, sampled on every clock edge
   * - ``llr_valid``
     - 1
     - out
     - clk
     - LLR output valid
   * - ``llr_ready``
     - 1
     - in
     - clk
     - LLR output ready
   * - ``llr_data``
     - 96
     - out
     - clk
     - LLR k in bits [6k+5:6k], 6-bit two's complement, k < ``llr_count``. Higher bits are zero
   * - ``llr_count``
     - 5
     - out
     - clk
     - Number of LLRs, 4 to 16
   * - ``llr_tone``
     - 10
     - out
     - clk
     - Tone index of the subcarrier
   * - ``tx_in``
     - 96
     - in
     - clk
     - Transmit pass-through input
   * - ``tx_out``
     - 96
     - out
     - clk
     - ``tx_in`` delayed by exactly two ``clk`` cycles
   * - ``s_axi_*``
     -
     -
     - axi_aclk
     - AXI4-Lite slave, listed below
   * - ``bist_en``
     - 1
     - in
     - clk
     - Memory test owns the macros while high
   * - ``bist_addr``
     - 8
     - in
     - clk
     - Memory test address, common to all macros
   * - ``bist_wdata``
     - 64
     - in
     - clk
     - Memory test write data (48-bit macros take bits [47:0])
   * - ``bist_wmask``
     - 64
     - in
     - clk
     - Memory test bit mask, 1 writes the bit
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - 6 each
     - in
     - clk
     - Memory enable, write strobe and read strobe, one bit a macro
   * - ``bist_rdata``
     - 64
     - out
     - clk
     - Read data of the macros named by ``bist_ren`` three cycles earlier, held until the next read
   * - ``scan_en``
     - 1
     - in
     - clk
     - Scan shift enable, low in functional use
   * - ``scan_mode``
     - 1
     - in
     - clk
     - Scan test mode, low in functional use. Bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - 4 each
     -
     - clk
     - Scan chain inputs and outputs, four chains

The AXI4-Lite port carries ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. There are no protection signals.

Macro numbering
---------------

The six macros are numbered as in the table below. Bit i of ``bist_men``, ``bist_wen`` and ``bist_ren`` belongs to macro i.

.. list-table::
   :header-rows: 1

   * - Index
     - Table
     - Contents
     - Macro
   * - 0
     - A
     - R word
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - 1
     - A
     - W row 0
     - RM_IHPSG13_1P_256x48_c2_bm_bist
   * - 2
     - A
     - W row 1
     - RM_IHPSG13_1P_256x48_c2_bm_bist
   * - 3
     - B
     - R word
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - 4
     - B
     - W row 0
     - RM_IHPSG13_1P_256x48_c2_bm_bist
   * - 5
     - B
     - W row 1
     - RM_IHPSG13_1P_256x48_c2_bm_bist

Subcarrier input
----------------

A subcarrier is accepted on a rising edge of ``clk`` at which ``sc_valid`` and ``sc_ready`` are both high. ``mac_slot`` is sampled on that same edge, and the table entry read for the subcarrier is {``mac_slot``, ``sc_tone[9:4]``} of the table that is active just before that edge.

``sc_ready`` is loaded at every edge k. It is high after edge k exactly when all of the following hold:

- before edge k, a table was in use (see Tables) and ``bist_en`` was low,
- the core is out of reset,
- an output buffer entry stays free after any accept at edge k (see Output), and
- the issue rate allows an accept at edge k+1. With two lanes at least four cycles lie between two accepts, so ``sc_ready`` is low for the three cycles after each accept. With three lanes the next lane in turn must have been idle for 8 cycles and at least two cycles lie between accepts, which gives gaps of 2, 2 and 4 cycles under sustained input until all 14 buffer entries are taken, and 2, 3 and 3 from then on.

A transfer at edge k frees its entry from edge k+1 on, so the entry can take an accept at edge k+2 at the earliest. With two lanes a source that holds ``sc_valid`` high sees exactly one accept every 4 cycles. ``sc_ready`` may fall without a transfer, and so may ``sc_valid``. The source may change its data while ``sc_ready`` is low.

Output
------

Each accepted subcarrier produces exactly one output, in the order of acceptance. ``llr_valid`` is high whenever a result waits in the buffer, that is from the 34th edge after its accept edge until its transfer. With ``llr_ready`` held high the output transfers at the 35th edge, so the latency from accept to transfer is exactly 35 cycles. An output is held until ``llr_valid`` and ``llr_ready`` are both high at an edge. Back-pressure never stalls the detector itself: the input stops accepting once every buffer entry holds or awaits a result. The buffer holds 10 entries with two lanes and 14 with three.

``llr_count`` is 2(m0 + m1), where m is the bits per real dimension of each stream (1, 2, 3 or 4). The LLRs of stream 0 come first, then those of stream 1. Within a stream the bits of the real part come first, most significant bit first, then those of the imaginary part. A positive LLR favours a bit value of 0. The mapping of bits to levels is the Gray code given in the specification.

Pass-through
------------

``tx_out`` is ``tx_in`` delayed by exactly two cycles of ``clk``. Neither reset affects it, and it has no other connection to the detector.

Registers
---------

The registers sit on the AXI4-Lite port, 32-bit, word-aligned, at byte offsets from 0x000. The port serves one transaction at a time. At each register-clock edge with no transaction in progress, the slave takes up what is pending then, a write (address and data) before a read, and raises its ready for the handshake at the next edge. A request that arrives later waits for the next transaction. A read that is pending together with a write therefore sees the effect of the write. A write updates only the bytes whose ``s_axi_wstrb`` bit is set. A command register (PREP or SWAP) acts on a write with ``s_axi_wstrb[0]`` set. A command write without ``s_axi_wstrb[0]`` has no effect and answers OKAY, or SLVERR while ``STATUS.CORE_RESET`` or ``STATUS.CORE_WAS_RESET`` is set. Reserved bits read 0. An address with no register returns DECERR (0b11), reads giving zero.

Registers marked *core* hold or act on core-side state. While the core is in reset (``STATUS.CORE_RESET`` is 1), every access to a *core* register completes at once with SLVERR (0b10) and no effect, reads returning zero. Every other register stays fully usable during a core reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Side
     - Contents
   * - 0x000
     - ID
     - RO
     - register
     - 0x4D49_4D4F. A write answers OKAY and has no effect
   * - 0x004
     - STATUS
     - RO, W1C
     - register
     - See below
   * - 0x010
     - H00
     - RW
     - register
     - Channel estimate h00 (stream 0 to receiver 0): real [11:0], imaginary [27:16]
   * - 0x014
     - H01
     - RW
     - register
     - h01 (stream 1 to receiver 0), same layout
   * - 0x018
     - H10
     - RW
     - register
     - h10 (stream 0 to receiver 1), same layout
   * - 0x01C
     - H11
     - RW
     - register
     - h11 (stream 1 to receiver 1), same layout
   * - 0x020
     - NDIAG
     - RW
     - register
     - Noise covariance n00 [11:0] and n11 [27:16]
   * - 0x024
     - NCROSS
     - RW
     - register
     - Noise covariance n01: real [11:0], imaginary [27:16]
   * - 0x030
     - PREP
     - RW
     - core
     - Write: start channel preparation of entry ``wdata[7:0]`` ({slot, group}) in the shadow table. Read: busy [31], last entry started [7:0], 0 after a core reset
   * - 0x034
     - SWAP
     - RW
     - core
     - Write with ``wdata[0]`` = 1: request a table swap. Write with ``wdata[0]`` = 0 has no effect. Every write answers SLVERR with no effect while ``STATUS.CORE_WAS_RESET`` is set. Read: swap pending [0]

Bits [15:12] and [31:28] of H00 to NCROSS are not stored and read 0. All 12-bit fields are two's complement. H is in sample LSBs, with y = H a / 16 + n on the odd-integer grid a. The noise covariance fields count in units of 64 LSB squared, so a field of 1 is 8 LSB rms and 2047 is 362 LSB rms. A diagonal field of 0 or below is taken as 1.

STATUS fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - CORE_RESET
     - The core is in reset. Live
   * - 1
     - CORE_WAS_RESET
     - Sticky. Set after power-up, by a register reset, while the core is in reset and while a memory test runs (from the second register-clock edge after ``bist_en`` rises at the latest). A write of 1 clears it once STATUS has read CORE_RESET and BIST_ACTIVE as 0. One written earlier may leave it set. While it is set, every write to PREP or SWAP answers SLVERR with no effect
   * - 2
     - PREP_BUSY
     - Channel preparation is running
   * - 3
     - SWAP_PENDING
     - A requested swap has not yet taken effect
   * - 4
     - TABLE_VALID
     - A table is in use
   * - 5
     - ACTIVE_TABLE
     - The active table, 0 for A and 1 for B
   * - 6
     - BIST_ACTIVE
     - ``bist_en`` is high

Bits 2 to 6 are copies of core state taken on every register-clock edge. During a core reset they read as the core's reset values (all zero, ``ACTIVE_TABLE`` 0).

Channel preparation command
---------------------------

A write to PREP copies the six staging registers into the core and starts channel preparation for the given entry of the shadow table. The write response is given once the copy is done, so the staging registers may be rewritten as soon as the response arrives. The write answers SLVERR with no effect if channel preparation is busy, if a swap is pending, if ``bist_en`` is high, if the core is in reset or if ``STATUS.CORE_WAS_RESET`` is set. Refusing a start while a swap is pending keeps every group of an update in the table that is the shadow after the swap, because the swap may wait up to a slot period for its slot change. A group takes at most 128 core cycles. The entry is written in the shadow table only, and the result becomes visible to subcarriers after a swap.

Tables
------

There are two tables, A and B. One is active and is only read by the pipeline. The other is the shadow and is only written by channel preparation. Each accepted subcarrier carries the active table's name, so a swap never mixes tables within one subcarrier.

A write of 1 to SWAP sets the swap request. A pending swap takes effect at the first core clock edge at which channel preparation is idle, no start is accepted and ``mac_slot`` differs from its value at the previous edge. While no table is in use, the wait for a slot change is waived, but the swap still waits for channel preparation to finish. On a swap the shadow becomes active, the active becomes shadow, a table is in use, and the request clears. A subcarrier accepted on the edge of the swap uses the table that was active before it. A second write of 1 while a swap is pending has no further effect.

No table is in use after power-up, after a core reset and from the start of a memory test. While no table is in use, ``sc_ready`` stays low and ``STATUS.ACTIVE_TABLE`` keeps the table that was active last (A after a core reset). Channel preparation writes the other one, and the next swap puts that one in use. Firmware must therefore prepare every entry that it will use in that table before it swaps.

A core reset or a memory test can abort a group half written, and it can fall after firmware's last status read. Both therefore set ``STATUS.CORE_WAS_RESET``, and while it is set the core takes no start and no swap (SLVERR). Firmware clears it (see STATUS fields) and then prepares the shadow table again before it swaps. A swap written between the aborted group and the clear is refused, so a half-prepared table is never put in use.

After a swap, subcarriers in flight may still read the old table while channel preparation writes it. Each macro port serves one request a cycle and a read wins over a write, which waits. A subcarrier in flight therefore always reads the old contents of its entry if channel preparation writes that entry in the first few cycles after a swap.

Memory test
-----------

While ``bist_en`` is high, the macros take their pins from ``bist_addr``, ``bist_wdata``, ``bist_wmask`` and the strobes, and ignore the detector. ``sc_ready`` is low and channel preparation takes no start. The chip raises ``bist_en`` only while the detector is idle, that is, when no subcarrier is in flight and no output waits. Channel preparation may be running, and its group is then aborted without further writes.

A write strobed in the cycle before edge k writes the macro at k. A read strobed in the cycle before edge k is sampled by the macro at k and appears on ``bist_rdata`` in the cycle after edge k+2, that is, three cycles after the strobe cycle. Reads strobed in consecutive cycles appear in consecutive cycles. If several ``bist_ren`` bits were set, ``bist_rdata`` is their OR. ``bist_rdata`` then holds that value until the next read appears, and it is unknown after power-up and after scan shift until the first read appears. The read data leaves the block from a register beside the north pins, because the path from the R macros at the south edge does not meet the 2.7 ns output budget once routed. The read-back works with ``rst_n`` held low. From the first edge at which ``bist_en`` is high no table is in use, and a swap that is pending at that edge or requested during the test is dropped, so that ingress can never accept a subcarrier against a table that the test has overwritten.

Resets
------

Each reset pin passes through a synchronizer in its own clock domain (four stages in the core, three in the register domain), so a reset starts and ends on a clock edge of its domain. ``scan_mode`` bypasses both synchronizers. With ``scan_mode`` high, ``rst_n`` low resets the core logic at once, so ``sc_ready`` and ``llr_valid`` fall in the same cycle, and ``axi_aresetn`` low resets the register logic at once, so ``s_axi_rvalid`` falls in the same cycle.

A core reset alone (``rst_n`` low) empties the pipeline and the output buffer, drops subcarriers in flight, aborts a group in channel preparation and clears any pending swap. It leaves no table in use. ``llr_valid`` and ``sc_ready`` are low throughout, and ``llr_data``, ``llr_tone`` and ``llr_count`` read zero until the first transfer after the reset. ``scan_out`` follows the last flop of each scan chain and carries meaning only in shift mode. The register domain sees ``STATUS.CORE_RESET`` no later than the core logic resets, and sees it clear no later than the core leaves reset. An access to a *core* register that is in progress when the core enters reset completes with SLVERR. The memory contents are not changed by a reset.

A register reset alone (``axi_aresetn`` low) clears the AXI slave and the staging registers, and sets ``STATUS.CORE_WAS_RESET``. An AXI transaction in progress is dropped without a response. A PREP write cut off this way may already have started its group, so firmware should read PREP after a register reset. The core goes on detecting with the table in use. A pending swap stays pending and takes effect as usual, and a group in channel preparation completes from its own copy of the staging registers. A pending command handshake from the register domain is withdrawn before the register domain resets, so the core never acts on a half-issued command.

The first access after a reset ends may come in the first cycle after ``STATUS.CORE_RESET`` reads 0 or the register reset is released. Power-up is both resets together.
