=====================================
OTU4 transmit framer design review
=====================================

The plan was reviewed against the requirements before design work began, by working concrete
cases through it: ordinary operation, limits, errors and mode changes, and the budgets. A second
review worked four more cases through the plan. Each finding below has its failing case, its
severity, the fix now in the design (or the reason for none) and the test or run that covers it.
D1 to D11 are from the first review, R1 to R4 from the second, and L1 to L5 were found later,
by the testbench, the four-state simulation and the first layouts. The testbench runs are named by
their ``test=`` argument.

The plan for functional ECO 1 (release 1.1, FEC parity over OA2 in FAS byte 5) was reviewed once,
by reading it against the requirements, the plan and the specification of release 1.0. That review
showed three faults, E1 to E3, and the ECO plan was fixed as the table gives.

The plan for release 1.2 (hold-repair area and power recovery) was reviewed once, by reading it
against the requirements, the plan, the released flow and the kit's Liberty. That review showed
five faults, H1 to H5, and the plan was fixed as the table gives.

The plan for release 1.3 (scan timing in shift and capture) was reviewed once, by working the
shift and capture cases through it with the kit's Liberty and small timing queries. That review
showed three faults, S1 to S3, and the plan was fixed as the table gives.

The plan for release 1.4 (spare cells in the base layers) was reviewed once, by working the DRC,
scan, clock leaf and sign-off cases through it with the project's scripts and run records and
small timing runs on the kit's Liberty. That review showed six faults, P1 to P6, and the plan was
fixed as the table gives.

The plan for release 1.5 (metal-only ECO 2: the FAS error in bytes 2 and 3, and the ID
``0x4F54_0002``) was reviewed once, by working cases through the metal-only change with the RTL,
the interface document and the records of runs R08 and R11. That review showed three faults, M1 to
M3, and the plan was fixed as the table gives.

The plan for release 1.6 (ECO 2 made again with V4 and every layer above it held as release
1.4's) was reviewed once, by working cases through the mask target with release 1.5's stage and
plan scripts, the AXI register RTL, ECO 2's RTL patch, the record of run R12 and the sign-off's
notes on the frozen check and on ECOs. That review showed three faults, K1 to K3, and the plan was
fixed as the table gives. Run R13 (``runs/13_release_1_6.rst``) is the release run of release 1.6.

Two faults of release 1.6's RTL, F1 and F2, were shown by worked cases in simulation. Their repair
changes how the lane banks hand over between writer and reader, and how the reset outputs reach
the logic, so the plan of release 2.0 (a new layout of the repaired RTL) was reviewed once, by
working cases through the changed specification against the requirements, with a cycle model of
the row buffer, sequencer, lane rings and line written for the review. That review showed nine
faults, N1 to N9, and the plan was fixed as the table gives before the layout.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A 64-word lane bank is 25.6 groups of 640 bits. At four of every five bank changes its last
       two words need blocks charged to the other bank, so one macro is read and written in the same
       window, or the reader waits and a small FIFO underruns.
     - high
     - The banks change every 60 words, exactly 24 groups.
     - test=workload, with at least ten bank changes per lane and no underrun. The SRAM model
       flags a read and a write of one macro in one cycle.
   * - D2
     - The divider was cleared by the core reset. A core reset during a read held by RREADY low
       dropped RVALID without a handshake and stopped axi_clk under a running master, which then
       restarted in an unknown phase.
     - high
     - Only ``axi_rst_n`` clears the divider and the AXI side. A core reset leaves the slave
       answering, and ``axi_phase`` gives the master the divider's phase.
     - test=reset_core (core reset during a held read, accesses during the reset), test=reset_axi
       (AXI reset alone, ``axi_phase`` against the slave's sampling edges).
   * - D3
     - A reset of one side of a lane FIFO alone moves its Gray pointer to zero in one step. At
       depth 16 with the write pointer at 21, five bits change at once, so the other side can read
       a torn pointer and replay stale words without an underrun.
     - high
     - Each of the core and ser resets is synchronized into the other domain, both pointers stay at
       the zero code while either side is in reset, and the lanes restart together at a frame
       boundary after a stated fill.
     - test=reset_core, test=reset_ser and test=reset_min, each reset alone in mid-traffic and at
       each cycle of a FIFO transfer, with the lane scoreboard checking that no stale word leaves
       and that the lanes realign.
   * - D4
     - Lane flops driving the pins directly fail the electrical sign-off check, and a plain
       inverter for fwd_clk leaves 63 to 69 ps of spread at SS before any skew.
     - high
     - The same port buffer on all 41 pins of a lane, and a delay cell ahead of the fwd_clk inverter
       matched to the flops' clock-to-Q at SS and FF.
     - The lane table (spread, setup and hold margin per lane at SS and FF) from the routed layout,
       and the first routed run record for the electrical check.
   * - D5
     - A mapper at the average ODU4 rate (0.8185 blocks a cycle) delivered rows 3 and 4 too late
       for their slots, so they went out as ODU-AIS in every frame.
     - medium
     - A row slot waits for its row until ``urgent`` says the lane banks would run short. The lane
       readers start only when both banks are full, so that the writer begins one bank ahead, and
       the interface states the rate and backlog that the mapper must sustain.
     - test=average_rate (mapper at exactly the average rate with random gaps, no ODU-AIS),
       test=shortfall (a real shortfall gives ODU-AIS and the input realigns).
   * - D6
     - With blocks streaming, a core reset asserted just after an edge still let the next edge
       retire a block with ``odu_ready`` high while the skid buffer was being cleared, so the block
       was lost.
     - medium
     - The ``odu_ready`` flop, like the AXI ready and valid flops, is also cleared asynchronously by
       its domain's reset synchronizer.
     - test=reset_core and test=reset_min, with resets at several phases of a burst and the
       scoreboard checking that no block is taken from the first edge after assertion until c4.
   * - D7
     - Counters on axi_clk missed about half of the one-cycle core_clk strobes, and a one-cycle
       error request from axi_clk was seen on two core edges and inserted twice.
     - medium
     - The counters count on core_clk and are read through a snapshot. Single requests cross as
       toggles.
     - test=workload (counter readings equal the model's counts with credit stalls), test=axi_cases
       (one request inserts exactly one error).
   * - D8
     - Balanced as a core_clk sink, the divider adds its latency, clock-to-Q, buffer and mux to an
       axi_clk tree of about 900 sinks, giving 525 to 585 ps of insertion against 420 ps, and axi
       leaves trail core leaves by over 200 ps.
     - medium
     - The divider is clocked from the core_clk root outside balancing, and the axi leaves end
       within 40 ps of the core leaves.
     - The clock-tree report (insertion and skew per domain, offset between core and axi leaves at
       SS and FF).
   * - D9
     - Hold repair at about 2,400 SRAM input pins and in scan shift for about 12,000 flops could add
       some 15,000 cells and break the cell count.
     - medium
     - Cells as placed exclude clock tree and hold buffers and are counted after global placement.
       The SRAM clock pins join the register tree after it is built, and clock wires are estimated
       on M5. The block stays flat, because the place and route tool handles it in minutes.
     - The first routed run record, which counts hold buffers by cause.
   * - D10
     - At depth 24 the pointer wraps from Gray ``11100`` to ``00000``, three bits at once, and a
       torn capture such as ``10000`` reads as 31.
     - medium
     - The depth is even, and for a depth that is not a power of two the pointers run through the
       middle ``2D`` codes of the Gray sequence, whose ends differ in one bit.
     - An assertion that each pointer step, the wrap included, changes exactly one bit, in the FIFO
       unit test at each even depth from 8 to 24.
   * - D11
     - The area estimate used Liberty macro areas (14,891 um2 instead of the 15,258 um2 footprints)
       and left out about 840 flops outside core_clk, giving 54.5% on a 240 um L before any growth.
     - low
     - The trial outline is 250 um (50%), and the outline is set from the synthesized area at RTL
       freeze.
     - The first synthesis run record (area and utilization over the L).
   * - R1
     - A mapper at the line's own rate that is late with OTU4 row 1 once sends a whole ODU-AIS frame
       and then discards input until the next ``odu_sof``. That comes one frame period later, just
       as late again, so every later frame is ODU-AIS.
     - high
     - When row 1 is late the frame being received is kept and held by back-pressure for the next
       frame start. A late row 2, 3 or 4 makes the rest of its frame and the whole next frame ODU-AIS,
       and the next input frame is held in the same way (see L2).
     - test=shortfall, with one late row 1 under a paced mapper and traffic resuming after a single
       ODU-AIS frame.
   * - R2
     - A reserve counted in blocks includes a part-filled write bank, which the line cannot read.
       With 40 blocks left to read, 300 written and the next row late, ODU-AIS starts too late and
       every lane underruns for over 110 cycles.
     - high
     - ``urgent`` compares the cycles left in the read bank with the cycles needed to fill the rest
       of the write bank, plus the pipeline margin, and counts only full banks as readable.
     - test=shortfall, with the late row placed at several write bank fill levels and no underrun,
       and test=average_rate.
   * - R3
     - After one error request the toggle and its core copy are both 1. A reset of the AXI side
       alone or of the core alone leaves them different, and an error is inserted that nobody
       requested.
     - medium
     - While either side is in reset, and for 2 core_clk cycles after, the core copy follows the
       toggle without raising a request.
     - test=axi_cases (an AXI, a ser and a core reset, each after an odd number of BIP-8 and
       payload requests, with no error appearing after them) and test=reset_core (a core reset
       after one request of each kind, with no error appearing after it).
   * - R4
     - The rotation brings blocks for one physical lane 3 cycles apart at a frame boundary, and a
       lane map change there 1 cycle apart. The first block of the new frame overwrote the staging
       register while the last group of the old frame was still being written.
     - medium
     - A complete group is copied into a pack register at once, so the staging register takes a
       block in the next cycle and no idle cycles are needed.
     - test=lane_map_errors, with a map change at a frame boundary and the old frame's last group
       checked intact.
   * - L1
     - With the lane readers started on one full bank, a mapper at the average ODU4 rate leaves
       only about 36 cycles of slack after the first bank change, so ``urgent`` rose at the first
       row wait and ODU-AIS went out at start-up.
     - high
     - The readers start the first time only when both banks of every lane are full.
     - test=average_rate (no ODU-AIS from reset on).
   * - L2
     - A late row 2, 3 or 4 made the rest of its frame ODU-AIS and dropped the rest of the input
       frame, but the mapper still spent the time sending those rows, so the next frame could be
       late again, frame after frame.
     - medium
     - After a late row 2, 3 or 4 the next frame is sent whole as ODU-AIS while the next input
       frame is held, as after a late row 1.
     - test=shortfall (the length of the ODU-AIS streak is printed and bounded).
   * - L3
     - The AXI registers are reset only once axi_clk runs after ``axi_rst_n``. After both resets
       the core left reset first and saw unknown CONTROL values for some cycles, so a frame could
       start with random settings.
     - medium
     - The sequencer keeps its own copy of the settings, reset to the register reset values and
       loaded only while the AXI side is out of reset.
     - The four-state simulation (no control output unknown after reset) and test=reset_min.
   * - L4
     - The plan counted about 11,800 scan flops. The design holds 15,800 at a FIFO depth of 8,
       mostly in the lane banks (staging, pack register, carry and gearbox), so eight chains hold
       about 1,970 flops each, not 1,600.
     - low
     - Eight chains are kept, since the scan ports are fixed; the floorplan check allows 2,200
       flops a chain. Shift time at 100 MHz is about 20 us.
     - The floorplan check (chain lengths) and the scan shift simulation.
   * - L5
     - A scan chain that ends on a lane output flop drives ``scan_out`` from ser_clk, while the
       functional constraints time ``scan_out`` against core_clk, so the crossing check found an
       unlisted crossing.
     - medium
     - The stitching ends every chain on a core_clk or axi_clk flop that drives no output port,
       and starts none on a port flop. The last chain takes the nearest core_clk flop, behind one
       more lockup latch. The crossing is no longer listed, and a lane bit no longer carries a
       scan wire across the block.
     - The floorplan check (chain ends) and the sign-off crossing check.
   * - E1
     - With ``CONTROL.FEC_EN`` at 0 the parity bytes are sent as ``00``. Codeword 0 of an ODU-AIS
       row has all-FF information bytes, so it carries sixteen symbol errors against the eight
       that RS(255,239) corrects. A far-end check that decodes every frame fails in both releases.
     - medium
     - The far-end check decodes only frames sent with FEC_EN at 1. In frames with FEC_EN at 0 it
       checks that every parity byte is ``00`` after descrambling and that byte 5 carries the LLM.
     - The ECO's bench run with FEC_EN at 1 and at 0.
   * - E2
     - Every free site of release 1.0's final layout holds a filler cell, so the 12 to 15 sites
       that the ECO needs exist only once fill is removed. The frozen placement check, which allows
       no start cell to be moved or removed, then fails, and the refill raises the count of cells
       added.
     - medium
     - Fill is removed only in a window around the new cells, and the window is filled again. The
       goals hold cells moved at 0 and bound cells added and removed by the window's fill plus the
       ECO's cells. The sign-off's frozen check turned out to leave filler cells out, so the list
       of the window's filler cells as exceptions matched no change, failed the check, and was
       taken out.
     - The frozen check and the goals of the ECO's sign-off configuration (run R08).
   * - E3
     - The plan's overhead row said that the specification confirmed the pre-FEC order of the LLM,
       the specification said that the order was never checked, and the ECO took the opposite
       order. If ITU-T G.709 puts the LLM in before the FEC, the ECO creates the symbol error that
       it means to remove, and every planned check still passes, because the far end in the
       testbench is built on the ECO's premise.
     - medium, high if the premise is wrong
     - The plan's overhead row no longer claims a confirmation. The ECO states its basis, the
       layering of G.709 in which the OTU4 frame with FEC is complete before the multilane
       adaptation of Annex C writes the LLM over the sixth FAS byte, so the sink restores OA2 before
       it decodes. Annex C has since been read and confirms that basis.
     - No check here can test it. The premise rests on ITU-T G.709, Annex C, "Adaptation of OTU3
       and OTU4 over multichannel parallel interfaces", read as reprinted in the ITU publication
       "5G Basics: Core Network Aspects" (2017, part on transport aspects), not in the current
       edition. Its text on OTU4 lanes has the sink restore the sixth FAS byte to OA2 when it maps
       the lanes back into the OTU4 frame, and under the heading "OTU3 16-byte increment
       distribution" frame alignment, lane identifier recovery and multi-lane alignment come
       "before error correction". The far end therefore decodes with OA2 in byte 5, as release
       1.1 assumes. The specification (FEC) gives the citation.
   * - H1
     - A repair that picks one cell for all its ends takes the one with the most delay per area,
       HB4xp67 at FF, and puts 0.102 um2 on ends that one BUFx2 fixes. At SS the same cell adds 75
       to 100 ps to a functional path, and the hold repairs ran with no setup margin.
     - high
     - Release 1.2 frees the hold cells for hold repair alone and swaps each new cell down to the
       smallest hold cell of smaller area that keeps its ends at the target. HB1xp67 is left out of
       the repair itself and reached by the swap. Every hold repair keeps the setup bar of 100 ps,
       the flow's 5 ps and the 5 ps extraction gap. The full detailed route ran with the hold
       cells in every layout of release 1.2.
     - The hold-cell count by cell type and shortfall (``scripts/hold_cells.py``) and setup at SS in
       the sign-off of release 1.2 (run R09).
   * - H2
     - The dont-use list, the stitching and the repairs live in release 1.0's settings and stage
       scripts, and make's content stamps would rebuild release 1.0 and release 1.1's ECO on a new
       database, so their sign-offs would judge layouts that were never released.
     - high
     - The changes sit behind the release setting ``PNR_RELEASE``, whose default is release 1.0's
       behaviour, or in release 1.2's own scripts and hook. ``make signoff`` compares release 1.0's
       and 1.1's final DEFs with R07's (``94048b39...``) and R08's (``6caf2083...``) and fails on a
       difference.
     - ``make release-defs`` in ``make signoff``; both DEFs were rebuilt with the changed scripts and
       matched (run R09).
   * - H3
     - The sign-off command reports no hold-cell figure, and half of release 1.1's hold cells is
       worth about 0.4 mW, less than a new placement and tree move the total.
     - medium
     - The own check ``hold cells`` holds the count and the hold cells' own power at half of
       release 1.1's. The sign-off goals keep cell area (release 1.1's less half of the hold
       cells' area) and power no higher than release 1.1's.
     - ``scripts/hold_cells.py`` in release 1.2's own checks; it fails on a baseline far below any
       layout (own checks' self-test).
   * - H4
     - The pending list allows any row, so a missed goal gives SIGNOFF OPEN and exit 0, and release
       1.2 would replace a signed-off release 1.1.
     - high
     - Release 1.2 replaces release 1.1 as the README's release and hand-off only after its
       ``--release`` sign-off passes with its goals and frozen table.
     - The release run of release 1.2 (run R09).
   * - H5
     - A new synthesis, placement and tree move every clocked port arc and the insertion; between
       R06 and R07 the core insertion moved by 14 ps with the same RTL.
     - medium
     - core_clk, axi_clk and ser_clk insertion must stay within 10 ps of release 1.1's, the lane
       table within its bars, and the integration guide says that the chip is timed again with
       release 1.2's views.
     - The clock report and lane table of release 1.2 against release 1.1's, in the record of
       run R09.
   * - S1
     - The plan took the skew between domains in a capture cycle from the functional insertion
       (ser_clk leaves at 212 ps, core_clk at 326 ps at SS) and put a delay on the scan_clk input
       of the ser_clk root's multiplexer. scan_clk reaches that multiplexer over a buffer and about
       180 um of wire, so the test skew is about 23 ps at SS and none at FF. A root delay sized from
       the functional figures would make the ser leaves about 68 ps late at FF, and a core-to-ser
       end with no logic between, such as a write pointer into its synchronizer's first stage,
       would miss hold by about 39 ps.
     - high
     - The scan_clk arrival at each domain's registers is measured in a shift session before any
       fix, and a miss is fixed by hold cells on the ends that miss, not by a delay on a clock
       root. On release 1.2's layout nothing missed at SS or FF, so no cell was added and no clock
       root or tree changed.
     - The scan_clk arrival per domain and the misses by class, before and after, in the record of
       run R10. None missed, so no fix was needed.
   * - S2
     - Moving the constant from the ``scan_en`` port to each flop's SE pin would leave the
       ``scan_en`` edges at about 15,800 SE pins untimed in every mode and gain nothing, since D and
       SI are both checked whatever SE is.
     - medium
     - ``scan_en`` gets no case analysis in shift and is timed as a data input on scan_clk, with
       2.0 ns maximum and 0 ps minimum input delay, into the SE pin of every scan flop and clock
       gate. One shift mode then times the shift cycles and the capture cycle, and no third mode is
       added.
     - The own check ``scan timing`` (``scripts/scan_timing.py``), which also counts the SE checks,
       and the shift timing in the sign-off of release 1.3 (run R10).
   * - S3
     - On release 1.2's shift constraints the sign-off's ``constrained`` check passed, with no
       unconstrained endpoint and no register clock pin without a clock in shift, and it listed all
       15,783 SI pins as timed. Its slack check passed too, with shift hold at FF +12.7 ps. A pending
       row for the ``constrained`` check would stand under a check that passes once the constraints
       are right, while a release sign-off allows nothing open.
     - medium
     - The count is the project's own check ``scan timing`` in ``make signoff``, seen to fail on
       release 1.2's shift constraints, and it stands in the pending list only while it fails. The
       record of run R10 says what the ``constrained`` check reported.
     - ``make scan-timing-on-1.2``, which passes only when the count fails on release 1.2's shift
       constraints, and the record of run R10.
   * - P1
     - The plan ran further DRC seeds until every window of the layout had been drawn. The draw
       favours some windows. Eight draws of release 1.0's layout reached 245 of the L's 432 windows,
       and the further runs of about 50 minutes each added 52, 32, 20, 18, 6, 5 and 6 windows, so
       the loop would not end. The clusters also touch far fewer windows than the plan assumed.
     - high
     - The stage lists the windows that spare cells, tie nets and clock stubs touch, and further
       seeds run until each of those windows is drawn or six seeds have run. A touched window that
       no run drew is listed as unchecked with its spares. Clusters are placed for the design,
       never to suit the sample.
     - The stage's list of touched DRC windows (``make spare-windows``, with
       ``scripts/drc_windows.py`` and ``scripts/eco_windows.py``) and the further DRC seeds of
       ``make spare-drc``. The record of run R11 lists the run that drew each touched window and
       the windows that no run drew.
   * - P2
     - The chain trace counted every SDFH instance and failed on one that is in no chain, so every
       spare scan flop would fail the scan shift check in ``make signoff``, while the trial ran the
       sign-off checks only.
     - high
     - The chain trace leaves out flops named ``spare_*`` and checks instead that their D, SI and
       SE are tied low, and the floorplan check does the same on the DEF. The trial runs the
       project's own checks as well.
     - ``scripts/scan_chains.py`` in the own check ``scan shift``, which leaves out the ``spare_*``
       flops and checks that their D, SI and SE are tied low. ``tests/spare_chain_test.py``
       and the own check ``own checks on bad inputs`` (``tests/own_checks_selftest.sh``) show it
       failing on a spare flop whose SE is tied high, and ``tests/check_floorplan.py --scan-only``
       does the same on the DEF. The scan shift simulation on release 1.4's final netlist.
   * - P3
     - The spare flop's leaf was chosen by distance. One SDFHx1 clock pin on a 10 um stub delays
       its leaf by about 2.1 ps at SS, 1.5 ps at TT and 1.1 ps at FF, and on 20 um by about 3.8,
       2.6 and 1.9 ps. A worst hold end at +12.3 ps (shift, TT) on such a leaf falls to about
       9.7 ps, under the 10 ps goal, and the stage timed SS and FF only. A spare on the latest leaf
       breaks the 2 ps insertion bar, and repairing the ends would put hold cells on functional
       nets.
     - high
     - A leaf qualifies only when no clock gate stands between it and the root, it drives scan
       flops only and no lane output flop, its latest sink arrives at least 5 ps before its
       domain's latest at SS, every end that it captures keeps at least 19 ps of hold in the flow's
       extraction at SS, TT and FF in both modes (the 10 ps goal, 4 ps for the stub and 5 ps for
       the extraction gap), its TT slew is at most 45 ps and the stub is at most 10 um. A leaf takes
       at most one spare flop, and the leaf with the most headroom is taken. The stage times TT too
       and stops on a miss, which is fixed by another leaf, never by a hold cell.
     - The leaf rules in ``flow/spare_1_4.tcl``, which stops on any end below its target, and
       ``spare_leaves.csv`` with each chosen leaf's headroom. The own check ``clock trees and lanes
       against release 1.3`` (``scripts/release_compare.py``, bars of 2 ps on insertion and skew
       and 1 ps on lane spread), seen to fail on a shifted reference by
       ``tests/release_compare_test.sh``. Hold and setup at SS, TT and FF in the record of run R11.
   * - P4
     - A check that wrongly rejects spares was to stay open in a ``tool:`` pending row, but the
       ``--release`` sign-off allows nothing open, and the plan did not say which release is the
       hand-off meanwhile.
     - high
     - Release 1.3 stays the release and the base-layer hand-off until release 1.4's ``--release``
       sign-off passes. A check's rejection is understood first. Where the check is right the stage
       is fixed, and only where the command is wrong does the item stay open with a ``tool:`` reason
       and an own check in its place. No spare kind is dropped or swapped only to pass a check.
     - Release 1.3 stays the release until release 1.4's ``--release`` sign-off passes, with
       pending rows under release 1.4's name meanwhile. The trial's verdicts in the record of run
       R11.
   * - P5
     - Two flops per cluster would not fit the budgets. A cluster would take about 1.66 um2 against
       189 um2 for about 100 clusters, and a spare flop draws about 2.3 to 3.1 uW of clock power at
       1 GHz, so two per cluster would take 0.44 to 0.68 mW against the 0.528 mW that the power
       goal leaves.
     - medium
     - At most one flop per cluster, and the mix and sizes were set from the budgets before the
       goals were committed.
     - The own check ``spare cells`` (``scripts/spare_cells.py``), which counts the area by kind
       against 189 um2, and the power goal of 106.128 mW.
   * - P6
     - The frozen exception for the spare cells would match no change, since added cells change
       no kept kind, and an exception that matches no change fails the check (run R08).
     - medium
     - The exception is written from what the trial's frozen check printed.
     - The trial's frozen check printed the six added sinks ``spare_t*_flop`` under
       ``clock_tree``. The exception ``spare_t*_flop`` in ``signoff/otu4_tx_1_4.toml`` was written
       from it, and the trial's frozen check then passed 7 of 7 items.
   * - M1
     - The ID select folded into read-data bits 0 and 1 from the address alone would change held
       data. The read-data registers load only on a read accept and clear on the AXI reset, so a
       read of CONTROL (``0x0000_0F03``) held with RREADY low while the master idles ARADDR at 0
       would turn into ``0x0000_0F02`` on the next edge, LANE_MAP ``0xE4`` into ``0xE6``, and an
       AXI reset with ARADDR at 0 would load bit 1 with 1.
     - high
     - The select is folded in under the registers' own load condition: ARADDR[11:2] at 0, ARVALID,
       the ARREADY register and not the AXI reset. The path from ``s_axi_arvalid`` and the ARREADY
       and reset registers is timed.
     - The bench's ``fas_error_and_id`` test (held CONTROL and LANE_MAP reads with the address idle
       at 0, an AXI reset with the address at 0, the ID read), which fails on release 1.4's RTL and,
       in ``make eco2-faults``, on an RTL copy with this fault planted
       (``tests/faults/eco2_id_from_address.patch``); the sign-off's ``equiv`` and ``rtl`` on
       release 1.5's netlist; the new paths by start in the record of run R12.
   * - M2
     - ``fe`` built from the nets named err_fas and frame_start would invert no frame or the wrong
       one. The only net named err_fas is the AXI request, which the sequencer clears when it takes
       it, two cycles before the frame's first block reaches overhead insertion, and a net named
       frame_start can be the scrambler's, two stages later.
     - high
     - ``fe`` comes from the slot tag registers that overhead insertion reads in that cycle (the
       err_fas bit, row and column), with each register's QN polarity read from the netlist. The
       stage's plan checks the net it takes over all 2,048 values of those eleven registers.
     - The bench's ``fas_error_and_id`` test, with requests written at several offsets from a
       frame start, which fails on release 1.4's RTL and, in ``make eco2-faults``, on an RTL copy
       that inverts bytes 2 and 3 from the AXI request (``tests/faults/eco2_fe_from_request.patch``:
       no FAS-error frame is sent); the sign-off's ``equiv`` and ``gatesim`` on release 1.5's
       netlist.
   * - M3
     - Release 1.4's own spare check fails any spare input on a net of the function, any spare
       output that drives a pin and any tie net over 16 loads, so every spare that ECO 2 uses would
       fail it and ``make signoff`` could not end with status 0. The hand-off spare table would
       still list used spares as free.
     - medium
     - Release 1.5's spare table marks each used spare with its connections, the check holds used
       spares to that table and free ones to release 1.4's rules, and ties stay within 16 loads.
     - The own check ``spare cells`` (``scripts/spare_cells.py``) on release 1.5, and its
       self-test cases, which fail a used spare whose row says free and a row whose connections
       differ from the layout.
   * - K1
     - The changed nets were to be routed with M4 as the top layer in the stage's session on
       release 1.4's routed database. That database still holds the global-route guides of every
       unchanged net, many of them on M5 to M7 (the arm buses and the ODU4 wires), and lowering the
       top layer on a routed database stops at old guides, so the stage would end before it routed
       a net. Holding the other nets ``FIXED`` was not shown to keep them in place either.
     - high
     - The route session (``flow/eco2_route_1_6.tcl``) reads a layout written from release 1.4's
       DEF in which every net but the new pieces is special wiring with its own shapes, so that the
       router can move none of them, and routes the new pieces on M2 to M4, with M1 for pin access,
       before any guide is made. The pieces are spliced into the patched layout, which the stage
       reads into release 1.4's database for the router's own check, extraction and timing. A held
       copy of a cut net must own its kept pins, or the checker counts a short between the held wire
       and the driver pin. The route trial found this, and it was fixed before the full stage.
     - The route trial on a copy with ``_040858_`` and ``_040835_``
       (``scripts/eco2_wires.py cut --nets``), which routed with no guide error. The full route
       session held 58,891 nets and routed 68, with no violation on the new pieces. The mask list,
       which must find V4 and every layer above it equal to release 1.4's, and the own check
       ``spare routes``, which must find the changed nets equal to the stage's list. Run R13.
   * - K2
     - The plan kept a changed net's upper wiring by taking its signal from elsewhere, but
       ``_040858_`` (one NOR2, no buffer) must both lose byte 0's six pins and gain the fe buffers,
       the 16 single-load D nets of bytes 2 and 3 have no branch to take the signal from, and a fold
       on the Q side is a cycle late. Release 1.5's cleared nets lost 28 V4, 59 M5, 6 V5, 16 M6,
       4 V6 and 6 M7 shapes, more than the plan counted.
     - high
     - Before anything changes, ``scripts/eco2_wires.py cut`` lists every changed net from release
       1.4's DEF with its shapes by layer and classes it (gains pins only, loses pins, or a
       single-load D net whose load moves to a fold). A net that reaches V4 or above keeps every
       shape at V4 and above and is cut below V4 at the via stack nearest each lost pin, and its new
       piece starts from that stack's M4 landing. A net that lies wholly on M4 and below is cleared
       and routed again. The plan and this finding took ``_040858_`` to run on M6 and M7, but in
       release 1.4's DEF it lies on M2 and M3 only (V1 7, M2 7, V2 7, M3 6 shapes), so it is
       cleared and routed again as a net on M4 and below. Ten nets reach V4 or above (eight D nets
       of bytes 2 and 3, ``_019724_`` and ``net7503``), and each is cut at one VIA45 stack.
     - The per-net list with shapes by layer and class in ``build/release_1_6/pnr/eco2_cut.txt``.
       The route trial on ``_040858_`` and ``_040835_`` (a D net on M5 and M6). The splice's stub
       list, which lists none, because each cut stack's landing starts a new piece and every kept
       upper wire still leads to a pin. The mask list. Run R13.
   * - K3
     - A stop on any wire or via above M4 in the stage's output would fire on every correct run,
       because the held nets and the kept upper wiring are in it.
     - medium
     - The stage stops on any shape at V4 or above that differs from release 1.4's DEF
       (``scripts/eco2_wires.py upper``) and on any shape above M4 that the route session drew
       (``scripts/eco2_wires.py splice``).
     - ``scripts/eco2_wires.py upper`` in the stage and as the own check ``wiring at V4 and above
       against release 1.4``, seen to fail on release 1.5's DEF (56 nets differ, 175 new V4 shapes).
       The own check ``wiring at V4 and above on release 1.5's layout``
       (``tests/upper_layers_test.sh``), in which it must pass on release 1.4's DEF and fail on
       release 1.5's. The splice's stop, which passed with no shape drawn at V4 or above. Run R13.
   * - F1
     - A mapper at the average rate (0.8187 blocks a cycle, never ahead of it) got ODU-AIS from
       frame 2 on. Whole banks were handed over, so at every bank change the writer was exactly one
       bank ahead, where the ODU-AIS rule left 36 cycles, and the start-up lead was lost to 500
       cycles of back-pressure while the first bank was read. A backlog mapper's gap of 100 cycles
       gave ODU-AIS in half the runs.
     - high
     - The two banks of a lane form one 120-word ring that the reader follows word by word from 60
       words on; each group read returns one round of credit, the sequencer starts with 28, and
       ``urgent`` is ``level <= 6``. The writer keeps its lead of 57 to 60 words while the mapper
       keeps the rate, and a gap of 400 cycles gives no ODU-AIS, made up or not.
     - ``test=even_rate`` (60 frames), ``test=even_late_row`` (gaps of 100 to 1,500 cycles, and
       single gaps of 400), ``test=backlog_gap`` (gaps up to 400), all failing on release 1.6's RTL;
       ``test=shortfall`` and ``test=underrun`` for the rule's safety. Run R14.
   * - F2
     - ``ser_rst_n`` falling between two core edges reached the sequencer's ``issue`` through
       ``flushing`` and ``credit_ok`` while it waited for credit, so part of about 60 flops that only
       core_reset clears could step. ``core_axi_reset`` reached the axi_clk divider's data, and the
       toggle guard and the sequencer's settings enable took the AXI resets at once.
     - high
     - Those flops, the divider and the FEC parity clock gate take ``_q`` copies that a second
       two-stage synchronizer brings to a core edge, and the AXI logic takes ``axi_logic_reset``.
     - ``tests/reset_assert_tb.sv`` (200 resets between edges, 155 of them failing on release 1.6's
       RTL), ``test=reset_ser``, ``test=reset_axi``, ``test=reset_min``.
   * - N1
     - Each bank is a single-port SRAM. With a ring, the writer and the reader meet in one bank
       (66 times in 20,000 cycles in the review's model), and one access is lost.
     - high
     - The pack register's write takes the port and the reader waits, at most 3 cycles, which
       the ODU-AIS rule's budget now counts (35 of 54 cycles).
     - The SRAM wrapper's assertion on a read and write together, in every run.
   * - N2
     - The plan did not say that slots of a ser reset flush go out without credits. Read as
       written, the sequencer would wait for returns from lane banks held in reset.
     - high
     - The specification states that slots from ``core_ser_reset_q`` until the first frame start
       after its release carry the drop mark, go out without credits and are discarded at the lane
       banks, and credits restart at 28 at that frame start, as the RTL does.
     - ``test=reset_ser``, ``test=reset_min``, ``tests/reset_assert_tb.sv``.
   * - N3
     - The margins section gave no figures for the lead and the gaps.
     - medium
     - The specification gives 57 to 60 words at each row wait and about 450 cycles of lateness
       before ``urgent``, and the interface the gaps of 400 cycles.
     - ``make bench-rate``.
   * - N4
     - A minimum high time of 3 ns between assertions was too short for ``core_axi_reset_q`` to
       follow the release when a synchronizer takes one edge more, and the divider would then take
       ``core_axi_reset`` at once.
     - medium
     - 6 ns, in the specification and the interface.
     - None: a rule on the reset inputs, which zero-delay simulation does not exercise.
   * - N5
     - The interface gave ``axi_phase`` as 0 from the first core edge of an AXI reset, while the
       divider now stops on the third.
     - medium
     - The interface says the third edge, and the testbench's AXI check allows it.
     - ``test=reset_axi``, ``test=axi_cases``.
   * - N6
     - The divider's hold and release were not written, so R1 could not be derived.
     - medium
     - The specification gives them: held while ``core_axi_reset_q`` and ``core_axi_reset`` are both
       asserted, running again on the first edge after ``core_axi_reset`` falls, so R1 stays c4.
     - The testbench's check that ``axi_phase`` is first high before c4, in every AXI reset.
   * - N7
     - A guard taken from ``core_reset_q`` would drop ERR_INSERT and SNAPSHOT writes up to c6 after
       a core reset, against the interface's c4.
     - medium
     - The guard takes ``core_reset`` at once, which is allowed because ``core_reset`` clears every
       flop that the guard reaches.
     - ``test=reset_core`` (one request of each kind written a few cycles before each of two core
       resets, and no insertion in any frame checked after them), ``test=fas_error_and_id``.
   * - N8
     - The reset table could be read as clearing the sequencer's copy of the settings on an AXI
       reset, which would shift a lane's groups for good.
     - medium
     - The table says that the copy is held while ``axi_logic_reset`` is asserted.
     - ``test=reset_axi``, ``test=lane_map_errors``.
   * - N9
     - With the write holding flags on the delayed reset, a write whose address and data were both
       taken could still be made on the next axi_clk edge, without a response.
     - low
     - The holding flags clear at once, with the ready and valid flops, so such a write is never
       made, and the interface says so.
     - ``test=axi_cases``, ``test=reset_axi``.
