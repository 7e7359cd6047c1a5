===========================
OTU4 transmit framer design
===========================

``otu4_tx`` is one 100G port slice of the transport framer chip, delivered as a hard block in
ASAP7. It takes an ODU4 stream from the mapper, 16 bytes per core_clk cycle, builds OTU4 frames
with FAS, MFAS, section monitoring, RS(255,239) parity and scrambling, and sends them as OTL4.4.
The frame is cut into 16-byte blocks that go round-robin over 20 logical lanes, and five logical
lanes are bit-multiplexed onto each of four physical lanes of 40 bits at 698.8 MHz. The chip
carries twelve copies. The ports and registers are specified in the interface document and the
floorplan in the floorplan document. The reference model (``model/otu4_tx_model.py``) computes
every frame, logical lane and physical lane word that this document defines.

The block runs at a 1.0 GHz core clock with about 50,000 cells and ten SRAMs: two 256x128 row
buffers and eight 64x256 lane banks.

Frame structure
===============

An OTU4 frame has 4 rows of 4,080 bytes, which is 16,320 bytes or 1,020 blocks of 16 bytes. Each
row holds 239 blocks of the ODU4 row (3,824 bytes, columns 1 to 3,824) followed by 16 blocks of
parity (columns 3,825 to 4,080). In this document a block is addressed by its row (0 to 3 for
OTU4 rows 1 to 4) and its block column (0 to 254), and ``k = 255 * row + column`` numbers the
blocks of a frame from 0 to 1,019.

Bytes and bits are sent in this order: block by block in increasing ``k``, byte 0 of a block
first, and the most significant bit of each byte first. On a 128-bit bus ``data[127:0]``, byte 0 is
``data[127:120]``, so ``data[127]`` is the first bit on the wire and ``data[0]`` the last.

The first block of row 0 carries the overhead that the block inserts (ITU-T G.709, clause 15).

.. list-table:: Row 0, block column 0
   :header-rows: 1
   :widths: 10 12 78

   * - byte
     - column
     - content
   * - 0 to 2
     - 1 to 3
     - OA1, ``F6`` each
   * - 3, 4
     - 4, 5
     - OA2, ``28`` each
   * - 5
     - 6
     - logical lane marker (LLM), 0 to 239, in place of the third OA2 byte (ITU-T G.709, Annex C).
       The FEC parity covers ``28`` here (see FEC).
   * - 6
     - 7
     - MFAS, 0 to 255
   * - 7
     - 8
     - SM TTI byte, ``TTI[MFAS mod 64]``
   * - 8
     - 9
     - SM BIP-8
   * - 9
     - 10
     - SM byte 3: bits 7 to 4 BEI/BIAE, bit 3 BDI, bit 2 IAE, bits 1 and 0 zero
   * - 10, 11
     - 11, 12
     - GCC0, passed as received
   * - 12, 13
     - 13, 14
     - RES, passed as received
   * - 14, 15
     - 15, 16
     - OPU4 overhead, passed as received

Bit numbers here follow the bus, so bit 7 is the most significant bit and is sent first.
ITU-T G.709 numbers the same bits 1 to 8 from the most significant end.

Data path
=========

Every block of the frame is a *slot*. The frame sequencer sends out at most one slot per core_clk
cycle, with a tag that travels with the block through every later stage (row, column, logical
lane, MFAS, LLM, the register values taken at the frame start and the error requests). No stage
after the sequencer ever stalls. The sequencer sends a slot only when the lane banks have room for
it, and the pipeline is registered at every stage.

.. list-table:: Pipeline, slot issued at cycle t
   :header-rows: 1
   :widths: 22 22 56

   * - stage
     - output valid at
     - function
   * - frame sequencer
     - t
     - row, column and lane counters, row buffer read address
   * - row buffer
     - t + 2
     - SRAM read and register
   * - overhead insertion
     - t + 3
     - FAS, LLM, MFAS, SM, BIP-8, ODU-AIS, FAS and BIP-8 errors
   * - FEC
     - t + 4
     - 16 RS encoders, payload error
   * - scrambler
     - t + 5
     - frame-synchronous scrambling
   * - lane distribution
     - t + 6, t + 7
     - logical to physical lane, two register stages across the die
   * - lane bank staging
     - t + 8
     - 5:1 bit interleave into the 640-bit staging register

Ingress
-------

The ODU4 input is registered at the left edge, followed by a two-entry skid buffer, because
``odu_ready`` comes from a flop. A block is taken on every core_clk edge where ``odu_valid`` and
``odu_ready`` are both high. An ODU4 frame is 956 blocks (4 rows of 239), and ``odu_sof`` marks its
first block.

After a core reset, blocks are discarded until one arrives with ``odu_sof``. That block starts a
frame at position 0. An ``odu_sof`` at any other position is a SOF error. It is counted, and that
block starts a new frame at position 0 and overwrites the partly written row, while the rows of the
old frame that were already complete stay in the row buffer. A block at position 0 without
``odu_sof`` is also a SOF error. It is counted once, and it and every later block are discarded
until the next ``odu_sof``. ``STATUS.IN_FRAME`` is 1 while the input is aligned.

Row buffer
----------

Two 256x128 SRAMs hold one ODU4 row each (addresses 0 to 238) and are used alternately. Each bank
is free, filling or ready, and carries the number (0 to 3) of the row it holds. A bank becomes
ready when column 238 has been written, and writing moves to the other bank. If that bank is not
free, the ingress stops taking blocks. The sequencer reads the head bank, which is the next ready
bank in the same alternation, and releases it when column 238 has been issued, or drops it without
reading.

Frame sequencer
---------------

The sequencer counts ``k`` from 0 to 1,019, the LLM from 0 to 239 and the MFAS from 0 to 255. LLM
and MFAS both start at 0 after a core reset and step by one at each frame start, so LLM 0 meets
MFAS 0 every 3,840 frames, the least common multiple of 240 and 256. The logical lane of slot
``k`` is ``(k + LLM) mod 20``. CONTROL, LANE_MAP and the pending error requests are taken when slot
``k = 0`` is issued and hold for the whole frame.

At column 0 of row ``r`` the sequencer needs the head bank, and it acts as follows.

* Head ready with row ``r``: it sends the 239 columns at one a cycle while credits allow, then the
  16 parity slots, and releases the bank when column 238 is issued.
* Head ready with a row other than ``r`` and other than 0: that row is left over from a broken
  frame. It is dropped and counted in ROW_DROP_COUNT, and the sequencer looks again.
* Head ready with row 0 while ``r`` is not 0: the head belongs to the next frame, so row ``r`` of
  this frame can no longer arrive. The head is kept, and the rest of this frame is sent as ODU-AIS
  at once.
* Head not ready and ``urgent`` from any lane bank: the rest of the frame, from this row on, is sent
  as ODU-AIS, and after a late row 1, 2 or 3 the next frame is sent whole as ODU-AIS (see below).
* Otherwise it waits.

Parity slots and ODU-AIS slots read nothing from the row buffer.

Overhead insertion
------------------

This stage writes bytes 0 to 9 of row 0, block column 0, as the table above shows. The TTI byte
and SM byte 3 are taken from the TTI and SM_CONTROL registers when that block passes.
SM_CONTROL bits 3 to 0 go to SM byte 3 bits 7 to 4, SM_CONTROL bit 4 (BDI) to bit 3 and
SM_CONTROL bit 5 (IAE) to bit 2.

BIP-8 is the bitwise XOR of every OPU4 byte of frame ``i`` (ODU columns 15 to 3,824 of all four
rows, which is bytes 14 and 15 of block column 0 and every byte of block columns 1 to 238), taken as
sent, after ODU-AIS substitution and before FEC and scrambling. It is written into the SM BIP-8 byte
of frame ``i + 2`` (ITU-T G.709, clause 15). The BIP-8 byte of the first two frames after a core
reset is ``00``.

A frame or the rest of a frame sent as ODU-AIS is all ones in block columns 0 to 238 outside bytes
0 to 13 of row 0, block column 0, and its parity is computed as for any frame. When the whole frame
is ODU-AIS, GCC0 and RES (bytes 10 to 13) are zero, and the OPU4 overhead (bytes 14 and 15) is all
ones. FAS, LLM, MFAS and SM are inserted as usual.

Error insertion acts on whole frames, as taken at the frame start.

.. list-table:: Error insertion
   :header-rows: 1
   :widths: 20 80

   * - request
     - effect on the frame
   * - FAS
     - bytes 2 and 3 (the third OA1 and the first OA2) are inverted before the FEC, so the parity
       covers them, and FAS bytes 0 to 5 carry ``F6 F6 09 D7 28`` and the LLM
   * - BIP-8
     - the SM BIP-8 byte is inverted before the FEC
   * - PAYLOAD
     - after the parity is computed, byte 0 of row 0, block column 1 is XORed with ``01``, so the
       far end corrects one symbol in codeword 0 of row 0 and the BIP-8 still matches

The FAS error goes into bytes 2 and 3 because a frame aligner needs to check only 32 of the 48
FAS bits, as ITU-T G.798 sets them, and may leave byte 0 out. That is also why Annex C of ITU-T
G.709 can take the third OA2 byte for the LLM (see FEC). Every aligner checks the OA1 to OA2
transition to find the frame edge, so it sees an error in bytes 2 and 3. Like every FAS byte, the
inverted bytes are sent unscrambled.

FEC
---

Byte ``i`` of every block (``i`` from 0 to 15) belongs to RS codeword ``i`` of its row, so the 16
encoders each take one byte a cycle (ITU-T G.709, Annex A). The code is RS(255,239) over GF(2^8)
with the field polynomial ``x^8 + x^4 + x^3 + x^2 + 1`` (``0x11D``) and the generator
``g(x) = (x - a^0)(x - a^1) ... (x - a^15)`` with ``a = 0x02``. It is systematic: codeword ``i``
holds byte ``i`` of block columns 0 to 238 in order as the coefficients of ``x^254`` down to
``x^16``, and its 16 parity bytes, the remainder of the information polynomial times ``x^16``
divided by ``g(x)``, go into byte ``i`` of block columns 239 to 254, highest power first. A byte's
bit 7 is the coefficient of ``a^7``.

.. code-block:: text

   g(x) = x^16 + 3b x^15 + 0d x^14 + 68 x^13 + bd x^12 + 44 x^11 + d1 x^10 + 1e x^9 + 08 x^8
        + a3 x^7 + 41 x^6 + 29 x^5 + e5 x^4 + 62 x^3 + 32 x^2 + 24 x + 3b

The parity of codeword 5 of row 0 is computed with OA2 (``28``) in byte 5. At row 0, block column
0, encoder 5 takes ``28`` in place of the LLM, while the block itself carries the LLM on to the
scrambler and the lanes. Seen from the lanes, the LLM is written over the third OA2 byte after the
FEC, so a far end must put ``28`` back in byte 5 before it decodes row 0.

This order follows ITU-T G.709, Annex C, "Adaptation of OTU3 and OTU4 over multichannel parallel
interfaces". Under its heading "OTU4 16-byte increment distribution" the annex takes the third OA2
byte for the LLM, since a frame aligner checks only 32 of the 48 FAS bits. Its text on OTU4 lanes
then has the sink restore that sixth byte to OA2 when it maps the lanes back into the OTU4 frame.
Under the heading "OTU3 16-byte increment distribution", where it describes how a sink reassembles
parallel lanes, the annex puts frame alignment, lane identifier recovery and multi-lane alignment
"before error correction". A far end therefore decodes the FEC with OA2 in byte 5. Annex C was read
as reprinted in the ITU publication "5G Basics: Core Network Aspects" (2017, in its part on
transport aspects), not in the current edition of the Recommendation.

With ``CONTROL.FEC_EN`` at 0 the parity bytes are sent as ``00``. Each encoder's feedback is one
byte a cycle: one XOR with the top parity byte, a constant GF multiply for each of the 16
coefficients (a tree of XORs of up to eight bits), and one XOR into the shifted register.

Scrambler
---------

The scrambler is the frame-synchronous scrambler of ITU-T G.709, clause 11.2 with the generator
``1 + x + x^3 + x^12 + x^16``. Its sequence ``s(n)`` starts with sixteen ones and then follows
``s(n) = s(n-1) XOR s(n-3) XOR s(n-12) XOR s(n-16)``. In a 16-bit shift register that is reset to
``FFFF``, shifts towards its MSB and feeds ``q[0] ^ q[2] ^ q[11] ^ q[15]`` into bit 0, the sequence
bit is the register MSB before each shift. The register is reset at the MSB of the MFAS byte
(row 0, byte 6) of every frame, and ``s(0)`` is XORed onto that bit. The sequence then runs over
every later bit of the frame, parity included. The six FAS bytes are sent clear. With
``CONTROL.SCRAMBLE_EN`` at 0 the frame is sent unscrambled. The first 32 sequence bits are
``FFFF 4E91`` in hexadecimal, first bit in the MSB. The first 128 are in
``tests/cases/scrambler_first_128.txt``.

Lane distribution
-----------------

Block ``k`` of the frame with marker LLM goes to logical lane ``L = (k + LLM) mod 20``, so the FAS
block goes to lane ``LLM mod 20`` and the assignment rotates by one each frame (ITU-T G.709,
Annex C). Logical lane ``L`` belongs to lane group ``g = L mod 4`` and is sub-lane ``j = L div 4``
of that group. Physical lane ``p`` carries the group ``g = LANE_MAP[2p+1:2p]``, so it carries the
logical lanes ``g, g + 4, g + 8, g + 12, g + 16`` as sub-lanes 0 to 4. After reset LANE_MAP is
``E4``, which maps physical lane ``p`` to group ``p``.

The 20 slots of a *round* (``k`` from ``20n`` to ``20n + 19``) cover every logical lane once, so a
round gives every physical lane exactly one *group* of five blocks, one for each sub-lane. A frame
is 51 rounds, and a group never spans two frames.

Within a group, stream bit ``5i + j`` of the physical lane is bit ``i`` of the block of sub-lane
``j``, where bit 0 of a block is ``data[127]``. Stream bit 0 is the first on the wire. A group is
640 bits or 16 lane words, and a frame is 816 lane words on each physical lane. Lane word bit
``b`` of word ``w`` is stream bit ``40w + b``, and ``laneN_data[0]`` is sent first. A physical lane
whose ``CONTROL.LANE_EN`` bit is 0 sends zeros for the whole frame.

The distributor carries the block and its tag across the die in two register stages. The first
stage decodes the physical lane and sub-lane and splits the bus into arm A (lanes 0 and 1) and arm
B (lanes 2 and 3). The second stage sits near each arm's lane banks.

Lane banks
----------

Each physical lane has a 640-bit staging register, a pack register and a ping-pong pair of
64x256 SRAMs. A block is written into the staging register at bits ``5i + j`` by wiring alone. When
the fifth block of a group arrives, the group is copied into the pack register, which writes it into
the current bank as 256-bit words (word bit ``b`` is stream bit ``b`` of the word). An even group
gives two words and a 128-bit carry, and an odd group gives three words, the first beginning with
the carry.

The copy lets the staging register take a new block in the very next cycle. Blocks for one physical
lane normally arrive every 4 cycles, but the rotation brings them 3 cycles apart at a frame
boundary, and a LANE_MAP change there can bring them 1 cycle apart (the second review's case R4).
The pack register needs at most 3 cycles for a group, and the next group cannot complete sooner than
5 cycles after the last one, because its five blocks come from five different slots. The pack is
therefore free again before the next copy, and no idle cycles are inserted.

The two banks of a lane form one ring of 120 words. The writer fills a bank's 60 words (addresses
0 to 59), which is 24 groups or 15,360 bits, and goes on at address 0 of the other bank. A 64-word
bank would be 25.6 groups, so a group would be split between the banks. Sixty words end exactly on
a group boundary and fill 94% of half a frame per lane (16,320 bits).

Each lane bank counts in ``level`` the words written and not yet read. A word counts from the edge
that writes it, so the reader reads it one edge later at the earliest. After a reset the reader
starts once ``level`` reaches 60 words, which is about 550 cycles of line time, and from then on it
reads a word whenever ``level`` is not zero and the gearbox has room. It moves each word through a
256-to-40 gearbox into the lane FIFO whenever the FIFO has room. Sixty words are exactly 384 lane
words. Each bank is a single-port SRAM, so when the writer and the reader are in the same bank the
pack register's write takes the port and the reader waits. A group is written as two or three words
in a row, so the reader waits at most 3 cycles, while the line takes a word only every 9.16
cycles. The reader only finds the ring empty if the writer has fallen behind, and that is exactly
the case that the ODU-AIS rule prevents.

Words 0 and 1 of every five hold an even group, and words 2 to 4 the odd group with the even
group's carry, so a group's words are free once the reader has read word 1 or word 4 of the five.
The lane bank then pulses ``group_freed``.

Credits
-------

The sequencer counts credits in rounds. It starts with 28, spends one when it sends a slot with
``k mod 20 = 0``, and gains one each time all four lanes have pulsed ``group_freed``. The lanes read
nearly but not exactly in step, so the sequencer counts each lane's pulses, up to three, until every
lane has one. It sends a slot only when the round that the slot belongs to holds a credit, so no
stage after it ever waits.

A ring therefore holds at most 28 groups (70 words) that are written or on their way and not yet
read, and the writer never reaches a word that the reader has not read. The credits come back group
by group, so the writer keeps whatever lead over the line the input allows, up to 70 words or about
640 cycles of line time. The count of 28 gives a mapper at the average rate more than a row time of
gap (see Margins below) while the lane banks add no more than about 650 ns to the block's latency.

ODU-AIS rule
------------

A row may arrive late without harm as long as the lane banks still hold enough to cover the time
that slots issued now take to reach them. Each lane bank therefore computes, registered,

.. code-block:: text

   urgent = line_running && level <= 6

where ``level`` counts the words written and not yet read, and ``line_running`` is set once the
line has begun to drain the lane FIFO. The bound is derived as follows.

* The line takes one 256-bit word every 6.4 ser_clk cycles, which is 9.16 core_clk cycles, so 6
  words last at least 54 core cycles. The words that the reader has already put into the gearbox
  and the lane FIFO are not counted, which makes the rule fire early.
* The sequencer registers ``urgent`` (1 cycle) and issues its first ODU-AIS slot on the next edge
  (1 cycle). The lane's group is complete within the 20 slots of that round, its last block
  reaches the staging register 8 cycles after issue, and the pack register writes the first word
  2 cycles after the copy, so the ring has a new word at most 32 cycles after ``urgent`` rose. The
  reader may wait up to 3 more cycles for the port, which makes 35.
* From then on a group of 2 or 3 words reaches the ring every 20 cycles, which is 2.5 words
  against the 2.18 that the line takes, so the ring fills again.

The 19 cycles left cover a group that brings only 2 words and the reader's own register stages.

When ``urgent`` is high and the due row is not in the head bank, the sequencer sends the rest of
the frame as ODU-AIS. ODU-AIS slots need no data, so the ring fills at one slot a cycle, faster
than the line empties it. While a frame is in ODU-AIS, any ready head bank holding row
1, 2 or 3 is dropped at once, and each dropped row is counted. AIS_COUNT counts each frame that is
sent fully or partly as ODU-AIS once. ``STATUS.AIS_ACTIVE`` is 1 from the first ODU-AIS block
issued until a frame that is not ODU-AIS starts, so in a frame that turns to ODU-AIS it rises at
that row.

If the late row is row 0 (OTU4 row 1), the input frame being received is kept. Its rows stay in the
row buffer, the mapper is held back by ``odu_ready``, and the frame is sent whole at the next frame
start.

If the late row is row 1, 2 or 3, the rest of that input frame is dropped as it arrives, and the
next frame is sent whole as ODU-AIS as well. While that frame is issued, row 0 of the next input
frame is kept in the row buffer and the rows behind it are held back by ``odu_ready``, as after a
late row 0, so that input frame is sent whole at the frame start after the ODU-AIS frame.
AIS_COUNT counts the partly and the wholly ODU-AIS frame once each. A frame that turns to ODU-AIS
because the head already holds row 0 of the next input frame (after a SOF error) is not followed
by a whole ODU-AIS frame, because that row is not late.

Both rules leave the input one frame ahead of the line. They are needed because the rows of a
frame sent as ODU-AIS still take their time on the line, and a mapper that runs exactly at the
line's rate cannot make up that time. Without the whole ODU-AIS frame, a mapper that is late with
one row once would be late again in every later frame, and every later frame would be partly or
wholly ODU-AIS. With ``CONTROL.AIS_FORCE`` at 1, taken at the frame start, the whole frame is
ODU-AIS and every ready head bank, row 0 included, is dropped at once.

Margins
-------

A mapper at the average rate delivers a row in 292 cycles while the sequencer sends it in 255, so
the sequencer waits about 37 cycles at every row. The reader starts with 60 words in each ring,
about 550 cycles of line time, and since the credits come back group by group, the writer keeps
that lead for as long as the mapper keeps the rate. With a mapper that never sends ahead of the average
rate, each ring holds 57 to 60 words at every row wait, so ``urgent`` rises only once a row is
about 450 cycles later than usual. A gap that the mapper does not make up uses that lead for good,
and a frame sent as ODU-AIS wins back at most the 148 spare cycles of a frame period, because the
sequencer can issue no faster than one slot a cycle. The interface document gives the gaps that a
mapper may leave (Rate), and the testbench checks them.

Lane FIFOs
----------

Each lane has an asynchronous FIFO of 40 bits by ``LANE_FIFO_DEPTH`` words (``D``, even, 8 to
24, 16 planned). The storage flops are written on core_clk behind a clock gate and read through a
multiplexer on ser_clk. Each pointer crosses through a two-stage synchronizer as a Gray code. When
``D`` is not a power of two, the pointers count through the middle ``2D`` codes of the reflected
Gray sequence of width ``n = ceil(log2(2D))``, from index ``2^(n-1) - D`` to ``2^(n-1) + D - 1``.
The first and last of these codes differ only in the MSB, so every step, the wrap included,
changes exactly one bit. The code at index ``2^(n-1) - D`` is the zero code, at which both pointers
are held while either side is in reset. An implementation may XOR every code with the zero code, so
that the reset value is all zeros, without losing the one-bit property. The FIFO is full at ``D``
words and empty at 0.

The depth does not change the throughput, because the reader fills the FIFO at core_clk rate,
faster than the line empties it, and the FIFO stays nearly full. The depth only has to cover the
reader's wait for the pack register's write (at most 3 cycles) and the pointer synchronizer delay
(two ser_clk and two core_clk cycles), which 8 words (11.4 ns of line time) do. The block is built with ``LANE_FIFO_DEPTH`` = 8.

Lane transmitters
-----------------

Each lane transmitter reads one FIFO word every ser_clk cycle into 40 output flops, with only the
port buffer after them. ``fill_ok`` is high when the FIFO holds at least ``D/2`` words. The four
``fill_ok`` signals are ANDed into ``start``, and each lane sets ``started`` when it sees ``start``,
so the four lanes start on the same ser_clk edge with the first word of the same frame. A lane
that is not started sends zeros. A started lane that finds its FIFO empty sends zeros for that
cycle and sets its sticky ``underrun`` flag, which is an error. ``started`` is cleared by a ser or a
core reset, and ``underrun`` only by a ser reset.

``fwd_clk[n]`` is ser_clk inverted, through a delay cell matched to the output flops' clock-to-Q,
an inverter and the same port buffer as the data pins. Its rising edge falls in the middle of each
data bit.

Registers
---------

The AXI4-Lite slave runs on axi_clk and holds TTI, CONTROL, LANE_MAP, SM_CONTROL and the
error-insertion requests. Because axi_clk is a divide-by-2 of core_clk, the core reads the register
outputs directly on timed paths. Single requests (ERR_INSERT and SNAPSHOT) cross as toggles that
the core compares with its own copy every core_clk cycle, so that a request is seen exactly once.
The frame and event counters count on core_clk and are read through snapshot registers. The
register map is in the interface document.

Throughput
==========

.. list-table:: Rates
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - line rate
     - 4 x 40 bits x 698.8 MHz = 111.808 Gb/s
   * - core capacity
     - 128 bits x 1.0 GHz = 128 Gb/s
   * - OTU4 frame
     - 130,560 bits, 1,167.7 ns at the line rate
   * - issue cycles a frame
     - 1,020
   * - spare core cycles
     - (1,167.7 - 1,020) / 1,167.7 = 12.7%
   * - ODU4 input a frame
     - 956 blocks, 0.8187 blocks a core cycle on average (0.8185 with the frame rounded to 1,168
       cycles)
   * - physical lane
     - 27.952 Gb/s, one 256-bit word every 9.16 core cycles, one bank of 60 words in 550 cycles
   * - writer against reader
     - a round (2.5 words a lane) is written in at least 20 issue cycles and read in 22.9

The lane banks set the pace. The writer waits for the reader through the credits, and the reader
never waits for the writer once started, so the FIFOs stay nearly full and the line runs without a
gap. The spare 12.7% of core cycles is what lets the writer catch up after a row wait. The
sustained workload run of the testbench measures the line rate and prints it as ``FIGURE
line_mbps``.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 40 12 32

   * - clock
     - source
     - period
     - remarks
   * - core_clk
     - port, chip PLL
     - 1.000 ns
     - all ten SRAMs and most flops
   * - axi_clk
     - divide-by-2 flop on the core_clk root, generated clock on the buffer after it
     - 2.000 ns
     - synchronous to core_clk, paths timed both ways
   * - ser_clk
     - port, SerDes TX PLL
     - 1.431 ns
     - asynchronous to core_clk and axi_clk
   * - fwd_clk0 to fwd_clk3
     - generated from ser_clk, inverted, at the ``fwd_clk[n]`` ports
     - 1.431 ns
     - lane data is checked against them at the pins
   * - scan_clk
     - port
     - 10 ns
     - the shift and capture cycles of the ``shift`` mode

The divider flop is clocked from the core_clk root outside the balanced tree, so that the axi_clk
leaves end within 40 ps of the core_clk leaves and axi_clk's insertion delay stays within 420 ps.
``axi_phase`` is high in each core_clk cycle that ends on an axi_clk rising edge. The divider holds
low while core_axi_reset_q and core_axi_reset are both asserted, so it stops from the third core_clk
edge after axi_rst_n falls, after at most one more whole axi_clk pulse, and starts again on the
first core_clk edge after core_axi_reset is released.

The clock domain crossings are the lane FIFO pointers (and the FIFO words that they qualify), the
underrun flags from ser_clk to core_clk through two-stage synchronizers, and the three reset
inputs. Every crossing is bounded by a maximum delay of 1.0 ns.

There are two modes. In ``func`` the clocks above run. In ``shift``, ``test_mode`` switches every
domain's clock root to scan_clk through a clock multiplexer. ``scan_en`` at 1 selects the scan
inputs and opens every clock gate, and at 0 the flops take their functional inputs in a capture
cycle. The ``shift`` mode times the shift cycles and the capture cycle between them. ``scan_en``
is not held constant there, so every clock gate passes scan_clk, and ``scan_en`` is timed at the SE
pin of every scan flop and clock gate. It must not be set to a constant 1 in that mode, because the
constant disables the rising-edge arc of the kit's clock gate and leaves the flops behind the clock
gates untimed.

Eight scan chains of at most about 1,600 flops each are stitched by location after the first global
placement, with a lockup latch wherever a chain changes domain. Each chain is ordered again once
the clock tree is built, inside each domain by clock leaf, and ends on the flop nearest its scan
output. The order for the tester is the chain table of the hand-off. The divider flop, the reset
synchronizers and the flops that are cleared asynchronously are not scanned. The kit's scan flops
have no reset pin and only an inverted output, which the synchronous resets and the stitching allow
for.

Resets
======

Each reset input is active low, asynchronous and enters a two-flop synchronizer in every domain that
must see it. A synchronizer asserts its output at once and releases it on the second clock edge
after the input rises. The logic behind it uses a synchronous reset. A flop that a reset does not
clear, a clock gate or the axi_clk divider never takes a reset output that asserts at once in its
data or enable. It takes a copy that a two-stage synchronizer brings to an edge of its own clock
(the ``_q`` outputs and ``axi_logic_reset`` below), so that an assertion between two edges cannot
step part of its state or shorten a clock pulse. The flops that drive
``odu_ready``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
``s_axi_rvalid`` are also cleared asynchronously by their domain's synchronizer, so that no port
takes a transfer while the logic behind it is in reset, and so are the AXI slave's flags that hold a
write's address and data, so that a write that the reset meets is never made.

.. list-table:: Reset synchronizers
   :header-rows: 1
   :widths: 25 20 20 35

   * - output
     - input
     - clock
     - use
   * - core_reset
     - core_rst_n
     - core_clk
     - the core
   * - axi_reset
     - axi_rst_n, through core_axi_reset
     - axi_clk
     - clears the AXI ready and valid flops at once
   * - ser_reset
     - ser_rst_n
     - ser_clk
     - the ser_clk side of the lanes
   * - core_axi_reset
     - axi_rst_n
     - core_clk
     - clears the two stages that release axi_reset and the counter snapshots
   * - core_ser_reset
     - ser_rst_n
     - core_clk
     - clears the lane banks and the core side of the lane FIFOs
   * - ser_core_reset
     - core_rst_n
     - ser_clk
     - stops the lanes on the ser side
   * - core_reset_q
     - core_reset
     - core_clk
     - the FEC parity registers and their clock gate, the toggle guard
   * - core_axi_reset_q
     - core_axi_reset
     - core_clk
     - stops the divider together with core_axi_reset, guards the toggles
   * - core_ser_reset_q
     - core_ser_reset
     - core_clk
     - flushes the sequencer
   * - axi_logic_reset
     - core_axi_reset_q, released with axi_reset
     - core_clk, on edges where axi_clk does not rise
     - the AXI slave and registers apart from the flops cleared at once, the toggle guard. The
       sequencer holds its copy of the register settings while it is asserted.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - clears
     - keeps running
   * - core_rst_n
     - ingress, row buffer, sequencer (LLM, MFAS, credits), BIP-8 history, FEC, scrambler, lane
       banks, the core side of the lane FIFOs, the counters and their snapshots, pending error
       requests. Through ser_core_reset it also stops the lanes, which send zeros.
     - axi_clk and the AXI slave, whose registers keep their values and answer every access.
   * - axi_rst_n
     - the counter snapshots at once, and the divider from the third core_clk edge, so axi_clk
       stops low after at most one more whole pulse. The AXI slave and every register are reset on
       the first two axi_clk edges after the divider restarts.
     - the data path, which goes on with the register values it last took. The register reset
       values take effect at the first frame start after the divider restarts.
   * - ser_rst_n
     - the ser_clk side of all four lanes, the underrun flags, and through core_ser_reset the lane
       banks and the core side of the lane FIFOs.
     - the ingress and the sequencer. Slots issued while core_ser_reset_q is asserted, and up to
       the next frame start after its release, carry the drop mark, go out without credits and are
       discarded at the lane banks. Credits restart at 28 with the first frame start after the
       reset, and the lanes restart together with that frame.

Resets may be applied in any order and may overlap. Each acts as above, and when several overlap,
each part of the block stays in reset until the last reset that applies to it is released.

A lane FIFO holds both pointers at the zero code while either side is in reset, because a reset
of one side alone would otherwise change several Gray bits at once on the other side's
synchronizer. After a core reset the lane stream restarts with frame 0 (LLM 0, MFAS 0, BIP-8
``00`` in the first two frames). After a ser reset alone the LLM and MFAS counts go on, and the
first frame sent carries the BIP-8 of a frame that was issued but discarded during the flush. The
far end should not count BIP-8 errors in the first two frames after the lanes restart.

The ERR_INSERT and SNAPSHOT toggles would raise a false request if one side were reset while the
other kept its value (the second review's case R3). While core_reset, core_axi_reset_q or
axi_logic_reset is asserted, and for 2 core_clk cycles after core_reset and core_axi_reset_q are
both released, the core's copy of each toggle follows the toggle and no request is raised.
core_reset may act at once there, because it also clears the pending requests. The AXI
side clears its toggles only under axi_logic_reset, which asserts no earlier than core_axi_reset_q
and stays asserted over the first axi_clk edges after the divider restarts, so every edge that
clears a toggle falls inside the window.

Minimum reset length
--------------------

Every reset input must stay low for at least 16 ns while core_clk and ser_clk run. The length is
set by the longest chain that a reset must finish before it is released, which is a lane FIFO
pointer. The side in reset clears its pointer on its first clock edge (at most 1.431 ns), and the
zero code then passes the other side's two synchronizer stages (at most two ser_clk periods, 2.86
ns, or two core_clk periods). Allowing one more period for the edge alignment, the chain takes at
most about 5.7 ns. The pointer synchronizer stages have no reset. Either reset input holds both
sides of every lane FIFO in reset for at least its own length, so the stages carry the zero code,
from any start state, well before either side is released. Everything else is shorter. Between
two assertions an input must stay high for at least 6 ns, so that core_axi_reset_q has followed
the release, even where a synchronizer takes one edge more, before core_axi_reset can assert
again.

* The synchronizers assert asynchronously, so the ready and valid flops are cleared at once and only
  the flops' minimum pulse width applies.
* Every synchronous reset sees at least two clock edges after release, so every pipeline register,
  skid buffer and bank state is cleared even by a short pulse.
* The divider is held from the third core_clk edge, and the AXI registers are reset on axi_clk
  edges after the release, so the AXI side needs no length of its own.
* The error toggles are guarded as described above, for any length.

16 ns is about three times the longest chain, 16 core_clk cycles and 11 ser_clk cycles. The
testbench applies every reset at exactly this length, alone and together, from a random start state
and at each cycle of a FIFO transfer.

The ports during and after each reset, and the first cycle in which each accepts a transfer, are
given in the interface document.

Floorplan and budgets
=====================

The outline, regions, pins, power grid and the timing budgets are derived in the floorplan
document.

RTL freeze
==========

The RTL in ``rtl/`` is release 2.0's, the frozen RTL with functional ECO 1 and ECO 2 written into
it and the lane banks and resets repaired. An RTL change needs a reason from a report, a review or
a failing test. The ECO patches of releases 1.1 to 1.6 stay in ``eco/`` and are built at commit
``3bd1d3b``, as the releases document describes.

References
==========

* ITU-T G.709, Interfaces for the optical transport network: clause 11.2 (scrambling), clause 15
  (FAS, MFAS and SM overhead), Annex A (RS(255,239) FEC), Annex C (Adaptation of OTU3 and OTU4
  over multichannel parallel interfaces).
* ITU-T G.709, Annex C, as reprinted in the ITU publication "5G Basics: Core Network Aspects"
  (2017), part on transport aspects.

Only Annex C was read, and only in that reprint. The current edition of the Recommendation and its
other clauses were not at hand here. ITU-T G.798 is cited as Annex C cites it, for the 32 FAS bits
that a frame aligner checks, and was not read.
