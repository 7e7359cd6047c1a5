==============================
OTU4 transmit framer floorplan
==============================

``otu4_tx`` is one flat block with an L-shaped outline. The top-right quarter of its bounding box,
the notch, belongs to the SerDes quad's TX clocking and test block. The data flow runs from the
ODU4 pins on the left edge through the row buffers and the core pipeline in the lower left, splits
at the inner corner into the two arms, and ends at the lane pins on the notch's vertical edge.
One database is placed and routed for the whole block, because the lane output flops, the ser_clk
tree and the FIFOs behind them must be balanced together to meet the per-lane spread.

Outline and size
================

The trial outline is a 250 x 250 um bounding box with the top-right quarter (x > 125 um and
y > 125 um) removed, which leaves 62,500 - 15,625 = 46,875 um2.

.. list-table:: Area estimate
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - count
     - area (um2)
   * - scan flops
     - about 11,800
     -
   * - other standard cells
     - about 38,000
     -
   * - standard cells together
     -
     - 8,300
   * - fakeram_256x128 (16.72 x 84 um)
     - 2
     - 2,809
   * - fakeram7_64x256 (33.25 x 46.8 um)
     - 8
     - 12,449
   * - total
     -
     - 23,558

The macro areas are their footprints, not the Liberty areas. The estimate gives 23,558 / 46,875 =
50% utilization over the L for the trial outline.

Outline at RTL freeze
---------------------

The outline is set from the synthesized area at 54% over the L. Synthesis of the RTL at its freeze
(commit ``259f71f``, ``LANE_FIFO_DEPTH`` = 8) gives 45,523 cells and 22,477 um2, of which 14,891
um2 are the SRAMs by their Liberty area, which leaves 7,586 um2 of standard cells. The current RTL
synthesizes to 45,791 cells and 22,475 um2 (7,584 um2 of standard cells), which keeps the outline
at 54%.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - standard cells, synthesized
     - 7,586 um2
   * - SRAM footprints
     - 15,258 um2
   * - cells and macros
     - 22,844 um2
   * - L area at 54% (22,844 / 0.54)
     - 42,304 um2
   * - bounding box (L area / 0.75)
     - 56,405 um2
   * - side of the bounding box
     - 237.5 um, rounded up to 237.6 um
   * - notch
     - x > 118.8 um and y > 118.8 um
   * - L area
     - 42,340 um2

The side is rounded up to a whole number of 0.27 um rows and 0.054 um sites, and the notch corner
at half the side is on the same grids. Placement and its repair grow the standard cells to 9,109
um2, so the placed design stands at 57.5% over the L.

Cells as placed are counted after global placement and its repair, scan flops included, without
tap, fill, clock tree and hold buffers. Hold repair is counted separately, because it can add
several buffers at each SRAM input and on short scan paths. ``scripts/cell_count.py``, which
``make place`` runs, counts 49,681 cells as placed, and the final layout holds 3,703 hold cells
and 799 clock tree cells besides. The left and bottom edge pins are placed from a fixed pin table,
``release/pins_release_1_1.csv``, because pin placement would otherwise follow the netlist.

Regions
=======

.. list-table:: Regions
   :header-rows: 1
   :widths: 28 72

   * - region
     - contents
   * - lower left, x < 118.8, y < 118.8
     - ODU4 input flops at the left edge, both row buffers close to the left edge, the sequencer,
       overhead insertion, the 16 RS encoders and the scrambler. The AXI slave and registers near
       the bottom edge.
   * - upper arm, x < 118.8, y > 118.8
     - lane banks of lanes 0 and 1 (four macros) with their staging, pack and gearbox logic, and a
       strip along x = 118.8 with the lane FIFOs and the ser_clk logic of all four lanes.
   * - lower right arm, x > 118.8, y < 118.8
     - lane banks of lanes 2 and 3 (four macros) with their staging, pack and gearbox logic, close
       to the inner corner.
   * - notch, x > 118.8, y > 118.8
     - nothing of this block: no cells, no signal or power metal.

Macros
------

The macros are placed from the data flow by the floorplan script, which finds them by their cell
names. Every macro has its pins on its left edge on M4, so each is placed with its pin edge facing
the logic that uses it, and a channel of about 10 um is kept in front of the pins for hold
buffers.

* The two row buffers stand side by side close to the left edge of the lower-left region, mirrored
  so that their pins face east towards the sequencer. The ODU4 wires pass over them on M5 to M7.
* The four macros of lanes 0 and 1 form a 2 x 2 array in the upper arm, west of the FIFO strip,
  each lane's pair in one column with its staging and gearbox logic beside the pins.
* The four macros of lanes 2 and 3 form a 2 x 2 array in the lower right arm, next to the inner
  corner, so that their gearbox output reaches the FIFO strip across the corner.

Data path across the die
------------------------

The 128-bit scrambled block and its lane tag leave the scrambler in the lower left and are
registered once more before the inner corner, where the bus splits into arm A (north, lanes 0 and
1) and arm B (east, lanes 2 and 3). Each arm has its second register stage beside its lane banks.
Only the block and its tag cross the corner, because each lane bank decodes its own sub-lane from
the tag. The arm buses run on M5 to M7, and a partial placement blockage keeps the corner free for
that routing.

Each lane's 40 output flops stand in a column at its pins, placed by script, and one ser_clk leaf
drives them and the lane's fwd_clk delay cell and inverter. Every output pin has its port buffer
placed at the pin.

Pins
====

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 28 12 60

   * - edge
     - layer
     - pins
   * - left, y between the row buffers and the upper arm
     - M4
     - ``odu_data[127:0]``, ``odu_valid``, ``odu_sof``, ``odu_ready`` (132 pins)
   * - bottom
     - M5
     - the AXI4-Lite ports (106 pins), ``core_clk``, ``core_rst_n``, ``axi_rst_n``,
       ``axi_phase``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]`` (129 pins together)
   * - notch vertical edge, x = 118.8, y from 118.8 to 237.6
     - M4
     - the four lanes, ``ser_clk`` and ``ser_rst_n`` (166 pins, 0.48 um apart within a lane and 6 um between groups)
   * - every other edge
     -
     - none

The lane pins follow the PHY's lane order from the top of the notch edge downwards, and the PHY
black-box view uses the same order.

.. list-table:: Lane pin order, top to bottom
   :header-rows: 1
   :widths: 20 80

   * - position
     - pins
   * - 1 to 41
     - ``lane0_data[0]`` to ``lane0_data[19]``, ``fwd_clk[0]``, ``lane0_data[20]`` to
       ``lane0_data[39]``
   * - 42 to 82
     - lane 1 in the same pattern with ``fwd_clk[1]``
   * - 83, 84
     - ``ser_clk``, ``ser_rst_n``
   * - 85 to 125
     - lane 2 in the same pattern with ``fwd_clk[2]``
   * - 126 to 166
     - lane 3 in the same pattern with ``fwd_clk[3]``

Placing each fwd_clk pin in the middle of its lane keeps its distance to the farthest data pin to
about 15 um, which is small against the 60 ps spread budget.

Power grid
==========

Signals route on M1 to M7, and M8 and M9 carry power. The standard-cell rows have M1 and M2 rails.
M5 and M6 straps join the rails over the whole L. M8 and M9 straps over the L form the block's
supply pins, which the chip's grid connects to. No part of the grid enters the notch. Each SRAM's
horizontal M4 supply stripes are joined by M5 straps over the macro, which connect to the M6
straps.

Static IR drop is held to 3% per rail, measured from the block's supply pins. At the slow corner's
0.63 V this is 18.9 mV. The block is one level of the chip's hierarchy, so its 3% is its own share,
and the chip budgets the drop above the supply pins separately.

.. list-table:: SRAM power for the IR analysis
   :header-rows: 1
   :widths: 40 15 15 30

   * - macro
     - count
     - power
     - current at 0.63 V
   * - fakeram_256x128
     - 2
     - 6 mW each
     - 9.5 mA each
   * - fakeram7_64x256
     - 8
     - 5 mW each
     - 7.9 mA each
   * - all SRAMs
     - 10
     - 52 mW
     - 83 mA

Each arm's four lane-bank macros draw 32 mA together, through the M5 and M6 straps of that arm
only, which makes the far end of each arm the place to check first. The logic's power comes from
the sustained workload's activity on the first routed layout.

Budgets
=======

The timing targets are those of the requirements at SS, 0.63 V and 100 C with 5% OCV, and hold
also at FF. Setup uncertainty is 30 ps on core_clk, 40 ps on ser_clk and fwd_clk and 60 ps on
axi_clk, and hold uncertainty is 8 ps. Every asynchronous crossing has a maximum delay of 1.0 ns.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 26 74

   * - path
     - budget
   * - ODU4 input, input delay 450 ps
     - 1,000 - 450 - 30 = 520 ps from the pin to the first flop, less its setup time (about 490 ps),
       plus the capture clock's insertion delay. The input flops sit at the left edge.
   * - ``odu_ready``, output delay 500 ps
     - 1,000 - 500 - 30 = 470 ps from the core_clk port to the pin, launch clock insertion
       included. With the 350 ps insertion limit, clock-to-Q and the path to the pin get about
       120 ps, so the flop sits at its pin.
   * - AXI4-Lite input, input delay 1.0 ns
     - 2,000 - 1,000 - 60 = 940 ps to the first flop, less setup, plus the capture insertion.
   * - AXI4-Lite output, output delay 0.9 ns
     - 2,000 - 900 - 60 = 1,040 ps from the core_clk port to the pin, axi_clk insertion (at most
       420 ps) included.
   * - RS feedback loop
     - one XOR, a 64-load fanout, a three-level XOR tree and one XOR in 1,000 ps, less clock-to-Q
       (81 ps for the scan flop at SS), setup, 30 ps uncertainty and 5% OCV.
   * - SRAM read
     - 218 ps clock-to-Q plus 10% derate for the typical-only model, 240 ps. The read data is
       registered before any use.
   * - lane output, per lane
     - the 40 data bits and ``fwd_clk`` reach the pins within 60 ps of each other at SS and at FF,
       which covers clock-to-Q against the delay cell and inverter, plus the leaf's skew.
   * - lane output, lane to lane
     - the four ``fwd_clk`` pins within 200 ps of each other.
   * - clock trees
     - skew at most 80 ps in each domain. Insertion delay at most 350 ps for core_clk and ser_clk
       and 420 ps for axi_clk. The axi_clk leaves end within 40 ps of the core_clk leaves.
   * - cells
     - SLVT at most 25% of cells.

The figures that rest on the SRAMs rest on an abstract, typical-only model and are estimates.

Spare cells
===========

The chip takes its base layers from this block's release. Once those masks are made, a defect can
be fixed only in metal, and a layout has nothing to fix it with, because every placed cell serves
the function and the fill holds no logic. The spare stage therefore adds spare cells to the
layout's final database, so that a later change of a few gates and a register can be made by
rewiring alone. The stage ``flow/spare_1_4.tcl`` starts from ``build/pnr``'s final database and
puts the spares into fill only. No placed cell moves, no signal net of the function is routed
again and no hold cell is added, and the fill is put back around each cluster. The integration
document says how a metal-only fix uses the spares.

The counts in this section are from the stage's log and summary in run R14, the sign-off run of
release 2.0 (``build/release_2_0/pnr/spare.log`` and ``5_eco_summary.txt``).

Tiles
-----

The spares stand in clusters on a grid of square tiles. The core stands 2.16 um inside the
237.6 um bounding box, so its side is 233.28 um, and a tile is a twelfth of that, 19.44 um. The
notch corner is 116.64 um from the core's origin in x and in y, which is six tiles, so the notch
edges fall on tile edges and 108 of the 144 tiles lie in the L. A tile is named ``tCC_RR`` by its
column and row, counted from the core's lower-left corner. The tile of a point (x, y) in um is
column ``floor((x - 2.16) / 19.44)`` and row ``floor((y - 2.16) / 19.44)``.

A tile can take a cluster only where it has fill outside every macro with its halo and every
placement blockage, which includes the soft blockages of the SRAM pin channels and the notch. The
fill must also lie clear of every signal wire on M1 and M2, with 0.054 um to spare, because a spare
cell there would short that wire or leave its pins no way in, and the function's wires must stay
as they are. ``scripts/route_blockage.py`` lists those wires from the layout's final DEF, and
272,457 fill sites under them are left out. 79 tiles have free fill. 18 of them have too few free
sites, or free runs too short, for a cluster, so 61 tiles get one.

A late fix is most likely in the control logic, so a tile with at least 8 control registers and
room for both gets a second cluster of gates. The control registers are those of the AXI
registers, the frame sequencer, overhead insertion other than its output data register, and the
lane distributor other than its data registers. Synthesis names registers only, which is why the
tiles are found by their registers. The second cluster is placed at the centre of those registers
in the tile. Twelve tiles have one: t03_01, t03_02, t03_03, t04_00, t04_01, t04_03, t04_04,
t04_05, t05_00, t05_01, t05_06 and t06_00.

Clusters
--------

A cluster holds kinds that together build any small function, all in regular Vt at the kit's
smallest sizes. Inverters come three to a cluster because the inverter is the netlist's most used
gate function (12,608 cells in the final layout). A fix of 12 gates, such as functional ECO 1
(two AND5, three AND2, one NAND2 and six OR2 gates), is built from the NAND2, NOR2 and inverters of
two or three clusters, with the AO22 as a multiplexer.

.. list-table:: One cluster
   :header-rows: 1
   :widths: 22 30 10 38

   * - role
     - cell
     - count
     - inputs
   * - ``inv0`` to ``inv2``
     - ``INVx1_ASAP7_75t_R``
     - 3
     - tie-low
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - tie-low
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2xp5_ASAP7_75t_R``
     - 2
     - tie-high
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2xp33_ASAP7_75t_R``
     - 2
     - tie-high
   * - ``aoi22``
     - ``AOI22xp5_ASAP7_75t_R``
     - 1
     - tie-high
   * - ``oai22``
     - ``OAI22xp5_ASAP7_75t_R``
     - 1
     - tie-high
   * - ``xor2``
     - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - tie-low
   * - ``xnor2``
     - ``XNOR2xp5_ASAP7_75t_R``
     - 1
     - tie-low
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - tie-low
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 2
     - drive the cluster's tie nets
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - at most 1 a tile
     - D, SI and SE tie-low, clock on a leaf (see below)

The gates of a cluster take about 1.09 um2 with their ties, and the flop, the design's own scan
flop, takes 0.3645 um2. The tie-high net carries 16 inputs and the tie-low net 15 (12 in a cluster
without a flop), and the stage stops if a tie cell would drive more than 16. Every output therefore
sits at a fixed level, and each is left open on a net of its own.

.. list-table:: Names, for tile t04_01
   :header-rows: 1
   :widths: 40 60

   * - object
     - name
   * - cell of the first cluster
     - ``spare_t04_01_<role>`` (for example ``spare_t04_01_nand2_0``)
   * - cell of the second cluster
     - ``spare_t04_01_b_<role>``
   * - spare flop
     - ``spare_t04_01_flop``
   * - tie nets
     - ``spare_t04_01_tiehi_net``, ``spare_t04_01_tielo_net``
   * - gate output net
     - ``spare_t04_01_<role>_y``
   * - flop output net
     - ``spare_t04_01_flop_qn``

The stage writes every spare cell with its cell, function, location, tile and, for a flop, its
domain and leaf net into ``spare_cells.csv``, which the hand-off copies as
``otu4_tx_spare_cells.csv``. Every spare in it is free.

.. list-table:: Spares (run R14)
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - spare cells
     - 1,150 in 61 tiles, 12 of them with a second cluster of gates
   * - spare flops
     - 55, all on core_clk leaves
   * - spare area
     - 99.9 um2
   * - spare area budget, 2% of the standard cells before the spares
     - 189.5 um2

The budget is taken from the 9,476.4 um2 of standard cells, taps left out, that
``scripts/utilization.py`` counts in ``build/pnr``'s final DEF.

Clock of the spare flops
------------------------

A flop whose clock pin is tied is a register without a clock to the timer, and the sign-off's
constraint check must stay clean. Each spare flop's clock pin therefore joins a clock leaf net of
the domain that owns its tile, which is the domain of most of the tile's registers. The added pin
and its stub delay the leaf and every end that it captures, so the leaf is chosen by measured
headroom rather than by distance. A leaf qualifies when it passes every rule of the table below.

.. list-table:: Leaf rules (686 leaves, run R14)
   :header-rows: 1
   :widths: 70 30

   * - rule
     - leaves that fail it
   * - no clock gate stands between the leaf and its root
     - 434
   * - it drives scan flops only and no lane output flop, so no fwd_clk path and no SRAM clock pin
     - 23
   * - its latest sink arrives at least 5 ps before its domain's latest sink at SS
     - 30
   * - every end that its flops capture keeps at least 19 ps of hold in the flow's own extraction,
       over SS, TT and FF in both modes
     - 15
   * - its TT slew is at most 45 ps
     - 1
   * - leaves that qualify
     - 183

The 19 ps hold bar is the 10 ps goal, 4 ps of headroom for the stub, and 5 ps because the flow's
extraction reads hold up to 5 ps better than the sign-off's. The 45 ps slew bar stays well under
the 60 ps that the sign-off's clock check allows. The stub is at most 10 um, and at most one spare
flop joins a leaf. A tile takes the qualified leaf of its domain with the most headroom that has a
sink within 10 um of a free place in the tile. Six tiles with a cluster have no such leaf and
therefore no flop: t01_09, t01_11, t02_04, t04_00, t05_00 and t05_11. The stage
writes each chosen leaf with its headroom before and after, its stub, its margin to the latest
sink and its TT slew into ``spare_leaves.csv``.

The spares are routed with every other net held, so the router moves no wire of the function to
make way. A leaf keeps its wire and gains a stub to the flop. The own check
``scripts/spare_routes.py`` compares every net's wires with the layout's final DEF
(``build/pnr/final.def``) and fails on any net of the function that changed.

After routing, the stage times both modes at SS, TT and FF and stops on any end below its target.
No scene may fall below the lower of the layout's own worst slack and the flow's target. A miss
is fixed by choosing another leaf, never by a hold cell.

Sign-off of the spare stage
---------------------------

The sign-off configuration, ``signoff/otu4_tx.toml``, keeps the ports, pins, pin order,
outline, placement and clock tree of the layout's final DEF, with one exception,
``spare_t*_flop``, because each spare flop is a new sink of a clock leaf.

.. list-table:: Goals of the spare stage
   :header-rows: 1
   :widths: 30 25 45

   * - figure
     - goal
     - reason
   * - cells moved, cells removed
     - 0
     - spares go into fill only
   * - hold slack
     - at least +10 ps
     - the flow's hold margin, with the spare flops on their leaves
