==================================
OTU4 transmit framer integration
==================================

``otu4_tx`` is one 100G port slice of the transport framer chip, and the chip carries twelve
copies. Each copy is a flat hard block in ASAP7 with an L-shaped outline cut from a 237.6 x
237.6 um bounding box. The top-right quarter of that box, the notch, belongs to the SerDes quad's
TX clocking and test block, which receives the four lanes. You supply core_clk, ser_clk and, for
test, scan_clk, three asynchronous resets and one supply pair, and you connect the ODU4 mapper,
an AXI4-Lite master and the PHY. The ports and registers are specified in the interface
document, the outline and pins in the floorplan document, and the PHY's view in the PHY
black-box view document.

Hand-off views
==============

The current release is release 2.0, and its release run is R14. ``make release`` (also ``make
release-2.0`` and ``make handoff``) synthesizes ``rtl/`` in ``build/syn/``, lays it out in
``build/pnr/``, adds the spare cells to the final layout in ``build/release_2_0/pnr/`` and writes
every view of the table below into ``build/release_2_0/handoff/``. Each view is produced from the
release's final database, so the views describe the same layout as the sign-off.

Release 2.0 is a new layout with its own placement, clock trees and wires, so every mask of the
block is new. Take its base layers and its metal together, both from release 2.0's GDS. Time the
chip with release 2.0's views, and time it again if it was timed with an earlier release's,
because every clocked port arc and clock insertion delay belongs to this layout. Take the scan
chain order and the spare cells from release 2.0's own tables as well. The ports, pins, pin order, outline and
PHY views are the same as in the earlier releases.

.. list-table:: Views in the hand-off folder
   :header-rows: 1
   :widths: 24 38 38

   * - file
     - how it is produced
     - what it is good for
   * - ``otu4_tx.gds``
     - The final DEF merged with the kit's cell layouts by KLayout (``flow/gds_merge.py``), also
       kept as ``build/release_2_0/pnr/final.gds``.
     - The chip's GDS, every mask of the block. The two SRAM cells are empty, because the kit has
       no layout for them.
   * - ``otu4_tx.lef``
     - Abstract of the final database. Every layer, Pad included, is obstructed over the L, and
       the obstructions are cut back to the L so that the notch stays free.
     - Chip floorplan and routing. The chip reaches the block only at its pins.
   * - ``otu4_tx.v``
     - Netlist of the final database without fill and tap cells, scan chains stitched, clock
       tree, hold cells and spare cells included.
     - Chip-level timing with the SPEF, gate-level simulation, chip LVS.
   * - ``otu4_tx.spef``
     - The router's extraction of the final database with the kit's rules, one file for all
       corners.
     - Flat chip-level timing with the netlist.
   * - ``otu4_tx_SS.lib``, ``otu4_tx_FF.lib``, ``otu4_tx_TT.lib``
     - One timing session per corner on the final database, with the SPEF and the functional
       constraints (``flow/timing_view.tcl``).
     - Chip-level timing with the block as a cell. The views hold the functional mode only.
   * - ``otu4_tx_func_SS.sdc`` and the other five files for func and shift at SS, FF and TT
     - Written by the timer from the final layout and its parasitics, one file for each mode and
       corner, in ps and fF (``flow/handoff_sdc.tcl``). The port budgets are resolved as at
       sign-off, each against a register clock pin near the mean clock arrival at that corner.
       They source no other file.
     - The block's constraints for a flat chip-level timing run, and the port budgets in full.
   * - ``otu4_tx_func_SS_views.sdc`` and the other five
     - The same constraints without ``set_driving_cell``.
     - Input to the timing views, whose input slews must not come from the slow corner's library.
   * - ``phy_tx_lanes.lef``, ``.lib``, ``.sv``
     - Generated from the final DEF by ``scripts/phy_views.py``. The sign-off fails unless they
       equal the copies kept in ``views/``.
     - The PHY's black-box view: outline, lane pins, setup and hold arcs and a checking model.
   * - ``otu4_tx_scan_chains.csv``
     - The chain order that the clock tree stage writes, one chain member a line.
     - The tester's chain order (see Scan).
   * - ``otu4_tx_spare_cells.csv``
     - Written by the spare stage, one spare cell a line.
     - A metal-only fix (see Base layers and spare cells).

``make signoff`` reads the views back once the sign-off has run:

* ``make handoff-check`` holds the abstract to the GDS (size, L outline, and every pin's layer,
  position and label), loads the SS, TT and FF timing views, holds the SS view's port timing
  (input setup and hold, clock to output) to the routed block's own timing within 5% of the delays
  that each figure is built from, and links the netlist against the kit's cells and the SRAM views.
* The hand-off constraints check, one of the own checks, times the hand-off netlist with the
  hand-off constraints and parasitics in a fresh timer session, and holds every clock's worst
  setup and hold slack in each mode to the final layout's own session within 1 ps.

The timing views carry no on-chip variation on their delays, while their setup and hold checks
include it, so apply your own derates at the chip level.

Figures of the layout
=====================

The README's table of targets and results gives release 2.0's measured figures, from run R14.
Timing there is at SS (0.63 V, 100 C) with 5% OCV, and hold at FF as well, on the parasitics that
the sign-off extracts. The figures that involve the SRAMs are estimates, as described under `What
rests on the typical-only SRAM views`_. The lane pin timing document gives each lane's pin spread
and PHY margins at SS and FF for the PHY owner, and ``make own-checks`` writes it from the final
layout.

Placing the block
=================

The block's origin is the lower-left corner of its bounding box, and the L covers 42,340 um2.
Pins stand on three edges only:

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 30 10 60

   * - edge
     - layer
     - ports
   * - left
     - M4
     - ODU4 input from the mapper
   * - bottom
     - M5
     - AXI4-Lite, ``core_clk``, ``core_rst_n``, ``axi_rst_n``, ``axi_phase``, scan and test
   * - notch edge, x = 118.8 um
     - M4
     - the four lanes, ``ser_clk`` and ``ser_rst_n``

The floorplan document gives the pin order, and the abstract gives every pin's position.
Signals route on M1 to M7 inside the block, and M8 and M9 carry its power. The abstract
obstructs every layer over the L, so no chip wire may cross the block.

The notch and the PHY
---------------------

The notch is the square x > 118.8 um and y > 118.8 um of the bounding box. The block has no cell
and no metal in it, and the lane pins end flush with the notch edge on M4. Its cells stay 2.16 um
inside every edge, the notch edges included, and its power straps stop 1 um short of them. Inside
the block's own database the notch carries a placement blockage and an obstruction on M1 to M9 that
stands 0.1 um off the notch edges, clear of the lane pins. The abstract leaves the notch free on
every layer.

The notch holds the SerDes quad's TX clocking and test block. Its lane receiver is delivered as
the black box ``otl4_phy_tx``, whose macro is the size of the notch. Place it with its lower-left
corner at the notch corner, (118.8, 118.8) in the block's coordinates. Its left edge then abuts
the notch edge, and each PHY pin stands on the same M4 track as the block pin that drives it, so
every lane net is a straight M4 wire across the edge. ``ser_clk`` and ``ser_rst_n`` enter the
block on the same edge, between lanes 1 and 2, from the SerDes TX clocking, and are not part of
the PHY view.

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins are the straps on its
top two layers, M8 (horizontal) and M9 (vertical). They are 1.6 um wide at a pitch of 10.8 um for
each net, with VDD and VSS alternating. The straps cover the L and stop short of its edges and of
the notch. Inside, M7, M6 and M5 straps carry the current down to the M1 and M2 rails of the
standard-cell rows, and M5 straps over each SRAM drop onto its M4 supply pins.

Static IR drop is held to 3% of the supply on each rail, measured from the block's pins with
every M9 pin shape held at the ideal supply. That 3% is the block's own share of the chip's
budget, so the chip must keep the drop from its bumps to the block's pins within its own share,
and it must feed every M9 strap. Where your grid drops onto the block from the Pad layer, note
that the abstract obstructs Pad over the whole L.

The power and IR figures of release 2.0 are in the README's table of results (run R14). They use
the sustained workload's activity on the final netlist. The SRAMs' power is not computed from their
views. It is the specification's assumption of 6 mW for each 256x128 macro and 5 mW for each 64x256
macro, 52 mW for the ten, which the sign-off adds to the logic's power. Both the power and the IR
drop are therefore estimates.

Clocks
======

.. list-table:: Clocks you supply
   :header-rows: 1
   :widths: 14 18 16 52

   * - clock
     - frequency
     - pin
     - source and use
   * - ``core_clk``
     - 1.0 GHz
     - bottom edge
     - the chip PLL. Clocks the data path, all ten SRAMs and, divided by 2, the AXI slave.
   * - ``ser_clk``
     - 698.8 MHz (1.431 ns)
     - notch edge
     - the SerDes TX PLL, asynchronous to core_clk. Clocks the lane transmitters.
   * - ``scan_clk``
     - 100 MHz
     - bottom edge
     - the tester, in scan shift and capture. Unused in functional mode.

The lane window assumes a 50% duty cycle of ser_clk. A duty-cycle error moves the fwd_clk edge
against the data and comes off the PHY margins. The block's constraints allow 30 ps of
setup uncertainty on core_clk, 40 ps on ser_clk and 60 ps on axi_clk, and 8 ps of hold
uncertainty. Jitter beyond that is the chip's to budget.

The block builds its own clock trees, and the insertion delays from each clock pin to the registers
are in the README's table of results (run R14). Every port budget counts from the clock as it
arrives at the block's registers, not at its pin. If your tree delivers the edge to your register
that talks to the block at the same time as the block's tree delivers it to the block's registers,
the budgets below apply unchanged. In practice you balance your tree against the block's core_clk
insertion delay.

axi_clk and axi_phase
---------------------

axi_clk exists only inside the block. It is core_clk divided by 2 in a register that is clocked
from the core_clk root, and its leaves end within 40 ps of the core_clk leaves. The AXI4-Lite
ports are timed against axi_clk. The block drives ``axi_phase`` high in each core_clk cycle that
ends on an axi_clk rising edge, so your AXI master, which runs on core_clk, drives and samples
the AXI ports only on the core_clk edges that end such a cycle. ``axi_phase`` is itself timed on
core_clk. While ``axi_rst_n`` is low, the divider stops from the third core_clk edge, so axi_clk
stops low after at most one more whole pulse and ``axi_phase`` is 0 from that edge. After the
release the divider restarts, and ``axi_phase`` is first high again in the cycle before the fourth
core_clk edge after ``axi_rst_n`` rises.

Forwarded clocks
----------------

Each lane's ``fwd_clk[n]`` is ser_clk inverted, through a delay cell matched to the output flops
and the same port buffer as the data, so its rising edge falls in the middle of each 1.431 ns
bit. The PHY needs 300 ps setup and 250 ps hold against that edge at its pins. The block keeps
each lane's 40 data bits and ``fwd_clk`` within 60 ps of each other at the pins, and the four
``fwd_clk`` pins within 200 ps of each other.

ODU4 mapper and far end
=======================

The mapper must deliver, on average, one ODU4 frame of 956 blocks in each OTU4 frame period of
1,167.7 ns, and it may send at up to one block a cycle. At that average rate no frame is sent as
ODU-AIS, and the mapper may leave a gap of up to 400 core_clk cycles, whether it makes the gap up
from a backlog or not. The interface document (Rate) gives the conditions of each case and what a
longer gap does. After a late row the block holds one input frame back for one frame period, so
the mapper's backlog can grow to about one ODU4 frame (956 blocks), which it must be able to hold.

The FEC parity of RS codeword 5 of row 0 covers OA2 (``28``) in FAS byte 5, while that byte is
sent as the logical lane marker. The far end must therefore put OA2 back in byte 5 before it
corrects errors, as ITU-T G.709, Annex C, "Adaptation of OTU3 and OTU4 over multichannel parallel
interfaces", has the sink align the lanes before error correction and restore OA2 in byte 5 when
it maps them back into the OTU4 frame (design specification, FEC). The annex was read as reprinted
in the ITU publication "5G Basics: Core Network Aspects" (2017), not in the current edition of the
Recommendation. A FAS error request (``ERR_INSERT`` bit 0) inverts FAS bytes 2 and 3 of one frame,
so a frame aligner that checks only the 32 FAS bits around the OA1 to OA2 transition sees it.

Resets
======

``core_rst_n``, ``axi_rst_n`` and ``ser_rst_n`` are active low and asynchronous. Each enters its
own synchronizers inside the block, which assert at once and release on the second clock edge,
so you need not synchronize them. ``axi_rst_n`` also resets your AXI master.

Every reset input must stay low for at least 16 ns while core_clk and ser_clk run, and high for at
least 6 ns between two assertions. The resets may come in any order and may overlap, and each part
of the block stays in reset until the last reset that applies to it is released. At power-up,
start both clocks, hold all three resets low for at least 16 ns and release them in any order.

.. list-table:: The ports during and after each reset
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - during the reset
     - after the release
   * - ``core_rst_n``
     - ``odu_ready`` falls at once and no block is taken. The lanes send at most one more word,
       then zeros. The AXI slave, ``axi_phase`` and ``fwd_clk`` keep running.
     - ``odu_ready`` rises after the third core_clk edge, so the first block can be taken on the
       fourth. The block then waits for ``odu_sof``, and the lanes restart together with frame 0
       within 1.2 us of the first block taken with ``odu_sof``, with the mapper at the average
       rate.
   * - ``axi_rst_n``
     - The AXI ready and valid outputs fall at once, and a write whose response has not been given
       is not made. ``axi_phase`` is 0 from the third core_clk edge. The ODU4 input and the lanes
       run on.
     - The first AXI address or data can be taken on the fourth axi_clk edge after the divider
       restarts, which is the tenth core_clk edge after ``axi_rst_n`` rises.
   * - ``ser_rst_n``
     - The lanes send at most one more word, then zeros. ``odu_ready`` and the AXI slave are not
       affected.
     - The lanes restart together with the first frame started after the release, within 2.5 us
       of the release, with the mapper at the average rate.

The edge counts hold when the input rises clear of a clock edge, and in silicon a synchronizer
may take one edge more. The interface document gives the ports during and after each reset edge
by edge. Inside the block each reset input reaches its synchronizers within 1.0 ns, with no hold
requirement, in both modes.

Port budgets
============

The budgets below are the block's constraints at its pins, and your logic on the far side of a
pin must fit in them. An input delay is the time that your path from its register to the pin may
take, and an output delay is the time that your path from the pin to its register needs, setup
included. A minimum of 0 ps means that a pin may change at the clock edge but not before it.
Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every port with a 10 fF load, so
drive each input at least as strongly and keep each output's load within 10 fF.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 38 14 16 16 16

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
     - source
   * - ``odu_data``, ``odu_valid``, ``odu_sof``
     - core_clk
     - 450, 0 ps
     -
     - specification
   * - ``odu_ready``
     - core_clk
     -
     - 500, 0 ps
     - specification
   * - ``axi_phase``
     - core_clk
     -
     - 500, 0 ps
     - design, as ``odu_ready``
   * - ``s_axi_*`` inputs
     - axi_clk
     - 1,000, 0 ps
     -
     - specification
   * - ``s_axi_*`` outputs
     - axi_clk
     -
     - 900, 0 ps
     - specification
   * - ``laneN_data``
     - fwd_clkN
     -
     - 300, -250 ps
     - PHY setup and hold
   * - ``scan_in``
     - core_clk
     - 450, 0 ps
     -
     - design, as the ODU4 input
   * - ``scan_out``
     - core_clk
     -
     - 500, 0 ps
     - design, as ``odu_ready``
   * - ``core_rst_n``, ``axi_rst_n``, ``ser_rst_n``
     - none
     - 1.0 ns to the synchronizers
     -
     - design

In shift mode every data port, scan and functional, is timed on scan_clk with 2.0 ns input and
output delays (minimum 0 ps) of the 10 ns period, so that a tester can drive and strobe all of
them. The scan ports keep their functional budgets as well, because the chains begin and end at
them like any other core_clk path. ``scan_en`` takes the same 2.0 ns and 0 ps budget into the SE
pin of every scan flop and clock gate. The hand-off constraints hold these budgets as the timer
read them on the final layout, each against the block register that stands nearest the mean clock
arrival.

Scan
====

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the bottom edge,
and two test inputs.

.. list-table:: Test inputs
   :header-rows: 1
   :widths: 18 82

   * - input
     - use
   * - ``test_mode``
     - 1 switches the clock root of every domain (core, AXI and ser) to scan_clk through a clock
       multiplexer. Hold it at 0 in functional mode. It is static in both modes.
   * - ``scan_en``
     - 1 selects each scan flop's scan input and opens every clock gate. Hold it at 0 in
       functional mode.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and clock scan_clk. The chains are stitched by
location after the first global placement. They are cut from one path that runs through the AXI,
core and ser domains in that order, so only a chain that spans a domain boundary changes domain,
and a DLLx1 lockup latch stands at each change. The last chain, which would end in the ser domain,
ends on the nearest core flop behind one more latch, so that every ``scan_out`` is launched on
core_clk. The latch is open while the launching clock is low, so the next domain takes the bit half
a cycle later, which covers the skew between the three trees that scan_clk drives. No chain starts
or ends on a flop that drives an output port, and every chain ends on an AXI or core flop that is
not the first stage of a synchronizer. The axi_clk divider, the reset synchronizers and the ready
and valid flops that the resets clear asynchronously are not scanned.

Once the clock tree is built, each chain is ordered again by clock leaf inside each run of one
clock domain, so that a shift hop stays within one leaf or goes from a later leaf to an earlier
one. A chain keeps its flops, its domains, its lockup latches and its first and last flop.

The kit's scan flops have only an inverted output, and each link runs from one flop's QN to the
next flop's SI, so a chain inverts at every flop. Take each chain's polarity and order from the
netlist. The scan chain table, ``otu4_tx_scan_chains.csv`` in the hand-off folder, lists every
chain member with its chain, position and clock domain, and the own scan check traces it in the
hand-off netlist.

To capture, hold ``test_mode`` at 1, take ``scan_en`` low and give one scan_clk pulse, which the
three clock multiplexers put on every clock root. The shift constraints time the shift cycles and
the capture cycle between them in the one ``shift`` mode. ``scan_en`` is not held constant there,
so every clock gate passes scan_clk, and the mode times the SI, D and SE pins of every scan flop,
the ENA and SE pins of every clock gate and the D pin of each lockup latch. Time the chip's test
mode with the hand-off constraints ``otu4_tx_shift_SS.sdc``, ``otu4_tx_shift_FF.sdc`` and
``otu4_tx_shift_TT.sdc``.

Base layers and spare cells
===========================

The chip takes its base layers, the layers that form the cells, from this block's release. Once
those masks are made, a fix to the block can change only its metal and vias. Release 2.0 therefore
holds spare cells in the fill of its layout, so that a later fix of a few gates and a register can
be made by rewiring alone. The spare stage adds them to the layout's final database and routes
them with every other net held, so no placed cell moves and no port, pin or signal net of the
function changes. The new nets are the spares' tie and output nets, and each clock leaf that gains
a spare flop has one more sink. The netlist, GDS, abstract and SPEF hold the spare cells, so take
them together.

The floorplan document gives the tiles, the cluster and the rules by which the spare flops are
clocked. In short, every 19.44 um tile whose fill has room clear of the signal wires on M1 and M2
holds a cluster of gates with a tie-high and a tie-low cell, tiles of control logic hold a second
cluster, and a tile also holds one spare scan flop where a clock leaf with hold headroom passes
near it. The counts of release 2.0 are in the README's table of results (run R14).

Spare table
-----------

``otu4_tx_spare_cells.csv`` in the hand-off folder lists every spare cell, one a line. Release 2.0
uses none of them, so every spare in the table is free.

.. list-table:: Columns of the spare table
   :header-rows: 1
   :widths: 16 84

   * - column
     - content
   * - ``instance``
     - the cell's name, ``spare_tCC_RR_<role>`` for the first cluster of tile ``tCC_RR`` and
       ``spare_tCC_RR_b_<role>`` for the second (for example ``spare_t04_01_nand2_0``)
   * - ``cell``
     - the kit's cell (``NAND2xp5_ASAP7_75t_R``)
   * - ``function``
     - ``INV``, ``BUF``, ``NAND2``, ``NOR2``, ``AOI22``, ``OAI22``, ``XOR2``, ``XNOR2``, ``AO22``,
       ``TIEHI``, ``TIELO`` or ``SDFF``
   * - ``x_um``, ``y_um``
     - the cell's lower-left corner in the block's coordinates
   * - ``tile``
     - ``tCC_RR``, column and row of the 19.44 um tile counted from the core's lower-left corner at
       (2.16, 2.16) um
   * - ``domain``
     - for a spare flop, the clock domain of its leaf (for example ``core_clk``). Empty for a gate.
   * - ``leaf_net``
     - for a spare flop, the clock leaf net that its clock pin is on. Empty for a gate.

The tie nets of a cluster are ``spare_tCC_RR_tiehi_net`` and ``spare_tCC_RR_tielo_net``, each gate
output is open on ``spare_tCC_RR_<role>_y`` and a spare flop's output on ``spare_tCC_RR_flop_qn``.
The inputs of the NAND2, NOR2, AOI22 and OAI22 gates are tied high, and those of the other gates
and the flop's D, SI and SE are tied low.

Using the spares in a metal-only fix
------------------------------------

Make the fix on release 2.0's final database, ``build/release_2_0/pnr/final.odb``, with every cell
where it stands:

#. Find the nearest cluster. Take the tile of the logic to be changed from its location and look
   up that tile's cells in the table by their names. If the tile has no cluster, or its cluster
   lacks a kind that the fix needs, take the next tile's. A fix the size of functional ECO 1 (12
   cells) takes the NAND2, NOR2 and inverters of two or three clusters, with an AO22 as a
   multiplexer.
#. For each spare gate that you use, disconnect the inputs that the fix needs from their tie net
   and connect them to the function's nets. An unused input keeps its tie only where its level does
   not control the gate, so move it to the cluster's other tie net otherwise (a NOR2 used as an
   inverter needs its other input low). Keep every tie cell at 16 loads or fewer.
#. Connect the spare's output to the net that it must drive, in place of its open output net.
#. To use a spare flop as a register, rewire its D, and its SI and SE as well if the register must
   join a scan chain, but keep its clock. Every spare flop is already clocked by the leaf that the
   table gives, with D, SI and SE tied low, and is on no scan chain. Like the design's other scan
   flops it has only an inverted output (QN). A register that joins a chain changes the chain
   order that the tester uses.

Every change stays in metal and vias. No cell moves, no cell is added, and the fill stays where it
is. In the flow the fix opens an incremental global route (``global_route -start_incremental``),
makes the connections, destroys the wires of each net that it touched, closes the incremental
route (``global_route -end_incremental``) and routes in detail. Hold every other net while it
routes (wire type ``FIXED``), as the spare stage does, or the router moves wires of the function
out of the way. The layout is then extracted and signed off with a frozen table against release
2.0's final DEF whose kept kinds include ``base_layers``.

A fix that must also leave the upper masks as they are cannot route that way, because lowering
the top routing layer on a routed database stops at the old guides of unchanged nets above M4.
Release 1.6's stage cuts each changed net below V4, routes the new pieces on M2 to M4 in a session
of their own in which every other net is special wiring, and splices them into the layout (see
Release 1.6 in the releases document).

What rests on the typical-only SRAM views
=========================================

The kit gives the two SRAMs, ``fakeram_256x128`` and ``fakeram7_64x256``, as abstract views with
one typical Liberty view each, and no layout. The block uses the same view at every corner,
with its delays derated by 10% (0.90 early, 1.10 late). These results rest on them and are
estimates:

* every timing path into and out of an SRAM, including the read data at 218 ps clock-to-Q plus
  the derate, and the hold buffers at the SRAM inputs,
* the SS, FF and TT Liberty views wherever a path passes an SRAM,
* the SRAM power, which is the specification's assumption rather than a figure of the views, and
  with it the power total and the IR drop,
* the GDS, DRC and LVS, which see each SRAM only as an empty cell.

The behavioural model of ``fakeram7_64x256``, which the kit does not ship, is written by the
project. Real memories in their place need their own timing, power and IR analysis.

Earlier releases
================

Releases 1.0 to 1.6 are described in the releases document, with what each changed and how each
is built and signed off at commit ``3bd1d3b``. Release 2.0 supersedes release 1.6 and the base
layers of release 1.4 that release 1.6 kept. At the ports it has release 1.6's function except for
the rate and reset behaviour given above, which the releases document lists. Its ID register
reads ``0x4F54_0002``, as release 1.6's does, so software cannot tell the two apart by the ID. Do
not combine a view or a mask of an earlier release with those of release 2.0.

Open items
==========

* Timing through the SRAMs and their power are estimates, as above.
* The sign-off DRC checks a sample of the die's 576 windows of 9.9 um in each run, and a window
  that no run drew is not checked. The notch's 144 windows hold no layout.
* IR drop is fed over the block's own M9 pins with ideal supplies. The chip's bump plan is not
  known here.
* The abstract obstructs the Pad layer over the whole L.
* The timing views agree with the block within 5% of the delays that each figure is built from,
  so time the block flat where a port's budget is tight.
* In a plain OpenSTA session with the kit's Liberty and release 1.0's hand-off netlist (run R07),
  the hold check at the scan input of one lane bank register reported no path, while the sign-off
  times it. The cause was not found, so make sure that your timer reports the scan inputs' hold
  checks.
