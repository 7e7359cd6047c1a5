==============================
OTU4 transmit framer interface
==============================

This document gives everything that is seen at the ports of ``otu4_tx``: the ODU4 input from the
mapper, the four OTL4.4 lanes to the PHY, the AXI4-Lite register slave, the clocks, resets and
test ports. The frame format, the data path and the reset rules behind these ports are in the
design specification. A testbench can check every rule here at the ports.

Ports
=====

The AXI4-Lite ports are timed against axi_clk, which exists only inside the block. You drive and
sample them on the core_clk rising edges that are also axi_clk rising edges, which are the edges
that end a core_clk cycle in which ``axi_phase`` is high. In the table, "c3" and similar names
count core_clk rising edges after the reset input rises, and "R3" counts axi_clk rising edges after
the divider restarts (see Resets at the ports).

.. list-table:: Ports
   :header-rows: 1
   :widths: 15 6 6 11 30 16 16

   * - port
     - dir
     - width
     - clock
     - meaning
     - after reset
     - during reset
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
     -
     - must run
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 16 ns
     -
     -
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low, at least 16 ns, also used by the AXI master
     -
     -
   * - ``ser_clk``
     - in
     - 1
     -
     - serializer clock, 698.8 MHz, asynchronous to core_clk
     -
     - must run
   * - ``ser_rst_n``
     - in
     - 1
     - async
     - serializer side reset, active low, at least 16 ns
     -
     -
   * - ``odu_data``
     - in
     - 128
     - core_clk
     - one ODU4 block, byte 0 in bits 127 to 120
     -
     - ignored in a core reset
   * - ``odu_valid``
     - in
     - 1
     - core_clk
     - ``odu_data`` and ``odu_sof`` hold a block
     -
     - ignored in a core reset
   * - ``odu_sof``
     - in
     - 1
     - core_clk
     - the block is the first of an ODU4 frame
     -
     - ignored in a core reset
   * - ``odu_ready``
     - out
     - 1
     - core_clk
     - the block takes a block on the next edge if ``odu_valid`` is high
     - 0, rises after c3
     - 0 at once in a core reset
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi_clk
     - write byte address, bits 1 and 0 ignored
     -
     -
   * - ``s_axi_awvalid``
     - in
     - 1
     - axi_clk
     - write address valid
     -
     -
   * - ``s_axi_awready``
     - out
     - 1
     - axi_clk
     - write address taken on the next edge
     - 0, rises after R3
     - 0 at once in an AXI reset
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - write data
     -
     -
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - byte strobes, bit n for bits 8n+7 to 8n
     -
     -
   * - ``s_axi_wvalid``
     - in
     - 1
     - axi_clk
     - write data valid
     -
     -
   * - ``s_axi_wready``
     - out
     - 1
     - axi_clk
     - write data taken on the next edge
     - 0, rises after R3
     - 0 at once in an AXI reset
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - ``00`` OKAY or ``10`` SLVERR
     - ``00`` from R1
     - unchanged until R1
   * - ``s_axi_bvalid``
     - out
     - 1
     - axi_clk
     - write response valid
     - 0
     - 0 at once in an AXI reset
   * - ``s_axi_bready``
     - in
     - 1
     - axi_clk
     - write response taken
     -
     -
   * - ``s_axi_araddr``
     - in
     - 12
     - axi_clk
     - read byte address, bits 1 and 0 ignored
     -
     -
   * - ``s_axi_arvalid``
     - in
     - 1
     - axi_clk
     - read address valid
     -
     -
   * - ``s_axi_arready``
     - out
     - 1
     - axi_clk
     - read address taken on the next edge
     - 0, rises after R3
     - 0 at once in an AXI reset
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - read data
     - 0 from R1
     - unchanged until R1
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - always ``00`` OKAY
     - ``00``
     - ``00``
   * - ``s_axi_rvalid``
     - out
     - 1
     - axi_clk
     - read data valid
     - 0
     - 0 at once in an AXI reset
   * - ``s_axi_rready``
     - in
     - 1
     - axi_clk
     - read data taken
     -
     -
   * - ``axi_phase``
     - out
     - 1
     - core_clk
     - high in each core_clk cycle that ends on an axi_clk rising edge
     - first high in the cycle before c4
     - 0 from the third core_clk edge of an AXI reset, runs in the other resets
   * - ``lane0_data`` to ``lane3_data``
     - out
     - 40 each
     - ``fwd_clk[n]``
     - lane words, bit 0 first on the wire
     - 0 until the lanes start
     - 0 from the second ser_clk edge of a core or ser reset
   * - ``fwd_clk``
     - out
     - 4
     - from ser_clk
     - forwarded clock of each lane, ser_clk inverted
     - runs
     - runs
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz, shift mode only
     -
     -
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - scan shift enable, 0 in functional mode
     -
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - selects scan_clk at every clock root, 0 in functional mode
     -
     -
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - scan chain inputs
     -
     -
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - scan chain outputs, no meaning in functional mode
     -
     -

ODU4 input
==========

The mapper sends ODU4 frames as 956 blocks of 16 bytes (4 rows of 239 blocks, row by row). Byte 0
of a block, the first byte of the row segment, is in ``odu_data[127:120]``. ``odu_sof`` is high with
the first block of each frame.

A block is transferred on every core_clk rising edge at which ``odu_valid`` and ``odu_ready`` are
both high. ``odu_ready`` comes from a flop and never depends on ``odu_valid`` in the same cycle. You
should keep a block and its ``odu_sof`` stable while ``odu_valid`` is high until it is transferred,
as in AXI4-Stream, although the block takes nothing on an edge where ``odu_ready`` is low.

Rate
----

The mapper must deliver, on average, one ODU4 frame in each OTU4 frame period of 1,167.7 ns, which
is 956 blocks in 1,167.7 core_clk cycles or 0.8187 blocks a cycle (0.8185 when the frame period is
rounded to 1,168 cycles). It may send at up to one block a cycle. Gaps of any pattern are allowed,
as long as each OTU4 row arrives before the lane banks need it (see the ODU-AIS rule in the design
specification). With the mapper at the average rate and random gaps, no frame is sent as ODU-AIS.

.. list-table:: Longest gap without ODU-AIS, for a mapper at the average rate
   :header-rows: 1
   :widths: 50 20 30

   * - mapper
     - gap
     - checked by
   * - makes the gap up from its backlog at up to one block a cycle, and has caught up before the
       next gap
     - 400 cycles
     - ``test=backlog_gap``
   * - does not make the gap up, after a core or ser reset and with no gap before it
     - 400 cycles
     - ``test=even_late_row``

A gap that the mapper does not make up shortens the next one that it may leave by as much, since
the lane banks hold a fixed lead over the line. A longer gap makes the late row go out as ODU-AIS,
and the frames go whole again after it (see Framing and ODU-AIS).

``odu_ready`` falls when both row buffer banks are occupied. After a core reset the block takes
blocks as they come, because the lane banks take up to 70 words a lane before the writer waits,
which is more than a mapper at the average rate delivers before the lanes start. From then on the
block takes blocks only as fast as the line sends frames. A mapper at the average rate therefore
keeps a backlog of a few blocks from its start. After a late OTU4 row, one input frame is held for
one frame period (the frame being received after a late row 1, the next one after a late row 2, 3
or 4), and the backlog can grow to about one ODU4 frame (956 blocks). The mapper must be able to
hold back that many blocks.

Framing and ODU-AIS
-------------------

After a core reset the block discards blocks until one arrives with ``odu_sof``. An ``odu_sof`` in
the middle of a frame, or a frame start without ``odu_sof``, is counted in SOF_ERROR_COUNT, as the
design specification describes. When a row has not arrived by the time the lane banks would run
short, the rest of that OTU4 frame is sent as ODU-AIS and counted in AIS_COUNT. If the late row is
row 1, the frame being received is sent whole in the next frame period. If it is row 2, 3 or 4, the
rest of that input frame is dropped as it arrives (counted in ROW_DROP_COUNT), and the next OTU4
frame is sent whole as ODU-AIS too (counted in AIS_COUNT as well). During that frame the block takes
blocks of the next input frame until both row buffer banks are occupied, and then holds
``odu_ready`` low. That input frame is sent whole in the frame period after the ODU-AIS frame, as
after a late row 1. In both cases the input is then one frame ahead of the line again, so a mapper
that is late once and then keeps the average rate sees no further ODU-AIS frames.

Lane interface
==============

Each of the four lanes has 40 data bits, ``laneN_data[39:0]``, and a forwarded clock ``fwd_clk[N]``,
single data rate at 698.8 MHz. Bit 0 of each 40-bit word is the first on the wire and bit 39 the
last. The design specification defines which OTU4 bits each lane carries: physical lane ``p``
interleaves the five logical lanes of group ``LANE_MAP[2p+1:2p]`` bit by bit, and a frame is 816
words on every lane. The four lanes start on the same ser_clk edge with the first word of the same
frame, and from then on each lane sends one word every ser_clk cycle. A lane sends zeros before it
starts, in any cycle in which its FIFO is empty (an underrun, flagged in ``STATUS.UNDERRUN``) and
for the whole of a frame in which its ``CONTROL.LANE_EN`` bit is 0. FAS byte 5 of row 0 carries
the LLM, and the parity of RS codeword 5 of row 0 is computed with OA2 (``28``) in that byte, so
the far end puts OA2 back before it decodes row 0 (see FEC in the design specification).

The data bits are launched by flops on the ser_clk rising edge, and ``fwd_clk[N]`` is ser_clk
inverted, so its rising edge falls in the middle of each bit. At the pins, the PHY needs 300 ps of
setup and 250 ps of hold against the ``fwd_clk[N]`` rising edge. The block holds the 40 data bits
and ``fwd_clk[N]`` of each lane within 60 ps of each other at the pins, and the four ``fwd_clk``
pins within 200 ps of each other.

.. list-table:: Lane window at the pins, 1.431 ns bit, 50% ser_clk duty cycle
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - fwd_clk rising edge after the data launch
     - 715.5 ps, half a bit
   * - setup margin, spread 60 ps
     - 715.5 - 300 - 60 = 355.5 ps before clock uncertainty
   * - hold margin, spread 60 ps
     - 715.5 - 250 - 60 = 405.5 ps before clock uncertainty

A duty-cycle error of ser_clk moves the fwd_clk edge one for one and comes off one of these
margins. The pin order of the lanes along the notch edge is given in the floorplan document.

AXI4-Lite slave
===============

The slave has a 12-bit byte address and 32-bit data. It has no AWPROT or ARPROT ports. One write and
one read can be in progress at once, and they do not wait for each other.

.. list-table:: Protocol rules
   :header-rows: 1
   :widths: 22 78

   * - item
     - rule
   * - write address and data
     - AW and W are taken in either order or on the same edge. ``s_axi_awready`` is high while no
       write address is held, and ``s_axi_wready`` while no write data is held.
   * - write
     - Call H the edge on which the later of AW and W is taken. The register is written on edge
       H + 1, and ``s_axi_bvalid`` rises on that edge.
   * - write response
     - ``s_axi_bresp`` is OKAY, or SLVERR for a LANE_MAP write that is not a permutation. The held
       address and data are released on the edge on which the response is taken, and
       ``s_axi_awready`` and ``s_axi_wready`` rise on that edge. The next write can be taken one
       edge later, so writes can follow every third edge.
   * - read
     - ``s_axi_arready`` is high while no read data is pending. On the edge on which the address is
       taken, ``s_axi_rdata`` is loaded with the register value as it stood before that edge, and
       ``s_axi_rvalid`` rises. ``s_axi_arready`` rises on the edge on which the data is taken, so
       reads can follow every second edge. ``s_axi_rresp`` is always OKAY.
   * - read and write of one register
     - A read whose address is taken on edge H + 1 or earlier returns the old value, and one taken
       on edge H + 2 or later returns the new value. In particular, a read and a write taken on the
       same edge return the old value.
   * - addresses
     - Bits 1 and 0 of the address are ignored. An address that is not in the map reads 0 with
       OKAY. A write to a read-only or unmapped address changes nothing and returns OKAY. A read of
       a write-only register returns 0.
   * - byte strobes
     - A byte lane whose ``s_axi_wstrb`` bit is 0 is not written. A write to ERR_INSERT or
       SNAPSHOT acts whatever the strobes are.

Register map
------------

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 20 9 16 41

   * - address
     - name
     - access
     - reset
     - content
   * - ``0x000``
     - ID
     - RO
     - ``0x4F54_0002``
     - block identifier
   * - ``0x004``
     - CONTROL
     - RW
     - ``0x0000_0F03``
     - enables, taken at each frame start
   * - ``0x008``
     - LANE_MAP
     - RW
     - ``0x0000_00E4``
     - lane group of each physical lane, taken at each frame start
   * - ``0x00C``
     - SM_CONTROL
     - RW
     - 0
     - SM status bits, taken with each frame's first block
   * - ``0x010``
     - ERR_INSERT
     - WO
     -
     - error insertion requests
   * - ``0x014``
     - STATUS
     - RO
     -
     - live status
   * - ``0x018``
     - SNAPSHOT
     - WO
     -
     - any write copies every counter into its read register
   * - ``0x020``
     - FRAME_COUNT
     - RO
     - 0
     - frames started, as of the last snapshot
   * - ``0x024``
     - AIS_COUNT
     - RO
     - 0
     - frames sent fully or partly as ODU-AIS, as of the last snapshot
   * - ``0x028``
     - SOF_ERROR_COUNT
     - RO
     - 0
     - SOF errors, as of the last snapshot
   * - ``0x02C``
     - ROW_DROP_COUNT
     - RO
     - 0
     - rows dropped unsent, as of the last snapshot
   * - ``0x030``
     - UNDERRUN_COUNT
     - RO
     - 0
     - rising edges of any lane's underrun flag, as of the last snapshot
   * - ``0x100`` to ``0x13C``
     - TTI
     - RW
     - 0
     - the 64-byte TTI, byte ``k`` at byte address ``0x100 + k``

Bits outside the fields read 0 and are not written. A LANE_MAP write is judged on its four fields
alone.

.. list-table:: Fields
   :header-rows: 1
   :widths: 18 12 20 50

   * - register
     - bits
     - field
     - meaning
   * - CONTROL
     - 0
     - FEC_EN
     - 1 sends RS parity, 0 sends the parity bytes as ``00``
   * - CONTROL
     - 1
     - SCRAMBLE_EN
     - 1 scrambles the frame, 0 sends it clear
   * - CONTROL
     - 2
     - AIS_FORCE
     - 1 sends whole frames as ODU-AIS, with or without input, and drops every row that arrives
   * - CONTROL
     - 11:8
     - LANE_EN[3:0]
     - bit ``p`` at 0 sends zeros on physical lane ``p``
   * - LANE_MAP
     - 2p+1:2p
     - group of lane ``p``
     - physical lane ``p`` carries logical lanes ``g``, ``g + 4`` to ``g + 16``, where ``g`` is this
       field. The four fields must be a permutation of 0 to 3.
   * - SM_CONTROL
     - 3:0
     - BEI/BIAE
     - sent in SM byte 3 bits 7 to 4
   * - SM_CONTROL
     - 4
     - BDI
     - sent in SM byte 3 bit 3
   * - SM_CONTROL
     - 5
     - IAE
     - sent in SM byte 3 bit 2
   * - ERR_INSERT
     - 0
     - FAS
     - 1 inverts FAS bytes 2 and 3 (the third OA1 and the first OA2) of one frame, so that FAS
       bytes 0 to 5 carry ``F6 F6 09 D7 28`` and the LLM
   * - ERR_INSERT
     - 1
     - BIP8
     - 1 inverts the SM BIP-8 byte of one frame
   * - ERR_INSERT
     - 2
     - PAYLOAD
     - 1 flips bit 0 of the first payload byte of one frame after the FEC
   * - STATUS
     - 0
     - IN_FRAME
     - the ODU4 input is aligned. A read whose address is taken on the fourth core_clk edge after
       the edge that takes the ODU4 block that changes it, or later, shows the change.
   * - STATUS
     - 1
     - AIS_ACTIVE
     - 1 from the first ODU-AIS block issued until a frame that is not ODU-AIS starts, so in a
       frame that turns to ODU-AIS it rises at that row
   * - STATUS
     - 7:4
     - UNDERRUN[3:0]
     - lane ``p`` has underrun since its last ser reset (sticky)
   * - TTI word ``m``
     - 31:0
     - TTI bytes
     - bytes ``4m`` (bits 7:0), ``4m + 1``, ``4m + 2`` and ``4m + 3`` (bits 31:24)

The counters are 32 bits wide and wrap. They count on core_clk and are cleared by a core reset.
FRAME_COUNT counts every frame start issued, including ODU-AIS frames and the frames discarded while
the lanes are flushed after a ser reset. ROW_DROP_COUNT counts every row that is released from the
row buffer without being sent, whatever the cause. A partly written row that a SOF error overwrites
is not counted. Rows that are issued while the lanes are flushed after a ser reset go into the
pipeline as usual and are discarded at the lane banks, so they count as sent and not in
ROW_DROP_COUNT. UNDERRUN_COUNT counts each lane's underrun flag once when it
rises, so it grows by at most four between ser resets. The read registers hold the values of the
last snapshot and are cleared by a core reset and by an AXI reset, so they read 0 until the next
SNAPSHOT write. STATUS is live, and its UNDERRUN bits reach it through a two-stage synchronizer.

Where requests meet
===================

.. list-table:: Concurrent requests and their outcome
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - AXI read and write at once, different registers
     - Both complete independently.
   * - AXI read and write of one register
     - The read returns the old value if its address is taken on or before the edge on which the
       register is written (the edge on which ``s_axi_bvalid`` rises), and the new value otherwise.
   * - write to CONTROL or LANE_MAP against a frame start
     - The sequencer takes both registers when it puts out a frame's first slot, so every frame uses
       one value throughout. Write the register, then write SNAPSHOT and read FRAME_COUNT as ``N``.
       Frames ``N`` and later (frame 0 being the first after a core reset) use the new value, frames
       up to ``N - 2`` the old one, and frame ``N - 1`` may use either, because it may have started
       between the write and the snapshot.
   * - write to SM_CONTROL or TTI against a frame start
     - The same rule holds. These are taken when the frame's first block passes overhead
       insertion, 3 core_clk cycles after the frame start. Each frame carries one TTI byte, so a
       TTI change in the middle of a 64-frame multiframe gives the far end a TTI mixed from the old
       and new values for one multiframe. Change the TTI only when the far end expects it.
   * - counter read against counter increments
     - The SNAPSHOT write copies all five counters on one core_clk edge, one cycle after the edge on
       which ``s_axi_bvalid`` rises, so the five values belong together. An event within a cycle or
       two of that edge may fall on either side of the snapshot. A read whose address is taken after
       the edge on which ``s_axi_bvalid`` rose returns the new snapshot, and a read never returns a
       value that is being changed.
   * - ERR_INSERT against a frame start
     - The core holds the request from the core_clk edge after the one on which
       ``s_axi_bvalid`` rises, and the next frame started after that carries it. Exactly one frame
       carries each request. With the FRAME_COUNT rule above, that frame is ``N - 1`` or ``N``.
       Requests of one kind that are pending together merge into one insertion, and different kinds
       written together go into the same frame.
   * - ERR_INSERT against resets
     - A core reset clears the pending requests. A request whose register write (the edge on which
       ``s_axi_bvalid`` rises) comes while core_rst_n is low, or before c4 after it rises, is dropped.
       An AXI reset keeps every request that the core already holds. A request that falls to a frame
       discarded after a ser reset does not reach the line. Neither reset, nor both together, ever
       creates a request.
   * - SNAPSHOT against resets
     - A SNAPSHOT write during a core reset is dropped, and the read registers stay at 0.
   * - LANE_MAP write that is not a permutation
     - SLVERR, and LANE_MAP keeps its value. A LANE_MAP write with ``s_axi_wstrb[0]`` at 0 returns
       OKAY and changes nothing.
   * - LANE_MAP change at a frame start
     - The last group of the old frame leaves intact under the old map, and the new frame uses the
       new map from its first block. No idle cycles are needed.
   * - AXI access during a core or ser reset
     - Served normally. Register writes take effect, and the core uses them from the first frame
       start after its reset.
   * - ODU4 block during an AXI or ser reset
     - Taken normally.

Resets at the ports
===================

Each reset input must stay low for at least 16 ns while core_clk and ser_clk run, and high for at
least 6 ns between two assertions. Resets may come in any order and overlap. Below, c1 is the first core_clk rising edge after the reset input rises,
and R1 is the first axi_clk rising edge after the divider restarts. The counts hold when the input
rises clear of a clock edge. In silicon the synchronizer may take one edge more.

.. list-table:: The ports during and after each reset
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - during the reset
     - after the release
   * - ``core_rst_n``
     - ``odu_ready`` falls at once, without waiting for a clock edge, and no block is taken from the
       first edge after the input falls. The lanes send at most one more word, then zeros. The AXI
       slave, ``axi_phase`` and ``fwd_clk`` keep running.
     - ``odu_ready`` rises after c3, so the first block can be taken on c4. The block then waits
       for ``odu_sof``. The lanes restart together with frame 0 once the lane banks and FIFOs have
       filled, within 1.2 us of the first block taken with ``odu_sof``, with the mapper at the
       average rate.
   * - ``axi_rst_n``
     - AWREADY, WREADY, ARREADY, BVALID and RVALID fall at once, and a write whose response has
       not been given is not made. axi_clk stops low after at most one more whole pulse, and
       ``axi_phase`` is 0 from the third core_clk edge. The ODU4 input and the lanes run on.
     - The divider restarts. ``axi_phase`` is high in the cycle before c4, and R1 is c4. The
       registers are reset on R1 and R2. At power-up, TTI and SM_CONTROL are unknown until then, and
       frames sent before then carry unknown TTI and SM bytes, while CONTROL and LANE_MAP act with
       their reset values. AWREADY, WREADY and ARREADY rise after R3 (c8), so the first address or
       data can be taken on R4 (c10). The register reset values take effect in the
       data path at the next frame start.
   * - ``ser_rst_n``
     - The lanes send at most one more word, then zeros. ``odu_ready`` and the AXI slave are not
       affected.
     - The core discards frames up to the next frame start, then refills the lane banks and FIFOs,
       and the four lanes restart together with the first frame started after the release, within
       2.5 us of the release, with the mapper at the average rate. LLM and MFAS go on from where
       they were.

When resets overlap, each port follows the rows of the resets that apply to it and stays in reset
until the last of them is released.
