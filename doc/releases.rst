======================
OTU4 transmit releases
======================

``otu4_tx``, the 100G OTU4 multilane transmit framer, has been handed to chip integration in eight
releases. Release 2.0 is the current release. It is a new layout of the repaired RTL, so its base
layers and its metal are new and every mask changes. It supersedes release 1.6, the metal revision,
and with it the base layers of release 1.4 that release 1.6 kept. The README gives the targets and
results of the current release, and its open items.

This tree builds release 2.0 alone. Releases 1.0 to 1.6 were built by a chain of layouts and ECOs,
each starting from an earlier release's final database or function. Their scripts, patches,
sign-off configurations and make rules stay in the tree (``eco/``, ``release/``,
``flow/eco*.tcl``, ``signoff/otu4_tx_1_*.toml`` and others), but the Makefile no longer includes
their rules. The sections below are the records of those releases. The releases are built and
signed off at commit ``3bd1d3b``, for example::

   git checkout 3bd1d3b
   make release-1.6
   make signoff

At that commit ``make signoff`` rebuilds releases 1.0 to 1.6 from a clean checkout, compares every
final DEF with the released hash in ``release/final_def.sha256`` (``make release-defs``) and signs
off release 1.6, and ``make signoff-1.0`` to ``make signoff-1.6`` sign off one release each. Every
make target that the sections of releases 1.0 to 1.6 name is that commit's. Each release was signed
off with ``signoff run CONFIG --release`` on its release commit, and the figures in each section
come from that release's own run.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - change
     - release run
     - release commit
     - final DEF sha256
   * - 2.0
     - new layout of the repaired RTL, with ECO 1 and ECO 2 in the RTL and spare cells in its fill,
       every mask new
     - R14
     - ``253591c``
     - ``4ff35d151eb94f48d937916d934d0640b51de33d184942b196561fbffe095080``
   * - 1.6
     - ECO 2 again on release 1.4's spares, with V4 and every layer above it held, superseded by
       release 2.0
     - R13
     - ``5268606``
     - ``6259a24d4fac73fe25ead159fd96f23704d48fc2fed30afd50c45a3caf510532``
   * - 1.5
     - ECO 2 in metal and vias on release 1.4's spares, superseded by release 1.6
     - R12
     - ``81e8f56``
     - ``afa4286d20e100235ad60f8a8c73cbd290138048438a5d1b5b786ea312995f5c``
   * - 1.4
     - spare cells in release 1.3's base layers
     - R11
     - ``ab855ee``
     - ``8214a89d5cd3f3b9981e9e8ebd3cac824ab7ec44e3f7a0a5ef8f8c8402c455da``
   * - 1.3
     - shift and capture constraints on release 1.2's layout, unchanged
     - R10
     - ``cad1edd``
     - ``e5c7ec56439cfbf2b6c1b9d4ea541cfe20d73987a7158206a69bba1dece10d43`` (release 1.2's)
   * - 1.2
     - new layout of release 1.1's function with less hold repair
     - R09
     - ``6c022d9``
     - ``e5c7ec56439cfbf2b6c1b9d4ea541cfe20d73987a7158206a69bba1dece10d43``
   * - 1.1
     - functional ECO 1 on release 1.0's layout
     - R08
     - ``03641be``
     - ``6caf20834cf5336d678cff02871544cb52f903762e156a757c88a5d2305f4d11``
   * - 1.0
     - first layout
     - R07
     - ``e41568d``
     - ``94048b3994c23d2130702c3e33e86693f8807cc8d5993f6a117d8352cb57ea4a``

.. Add each new release above release 2.0, newest first

Release 2.0
===========

Release 2.0 is a new layout of ``rtl/``. The RTL holds release 1.6's function, with functional
ECO 1 and ECO 2 written into it, and repairs two faults of release 1.6's RTL that worked cases in
simulation had shown (rows F1 and F2 of the design review):

- Lane banks. Release 1.6 handed whole banks over between the writer and the reader, so at every
  bank change the writer was only one bank ahead, and a mapper at the average ODU4 rate got
  ODU-AIS frames from frame 2 on. In release 2.0 each lane's two banks form one 120-word ring that
  the reader follows word by word, each group read returns one round of credit to the sequencer,
  and the writer keeps its start-up lead of about 550 cycles of line time for as long as the mapper
  keeps the average rate.
- Resets. In release 1.6 reset outputs that assert at once reached flops that they do not clear,
  a clock gate and the axi_clk divider, so a reset input that fell between two clock edges could
  step part of their state. In release 2.0 these take copies that a two-stage synchronizer brings
  to a clock edge, and the AXI write holding flags clear at once.

The plan of the layout was reviewed before it was built, and its findings are rows N1 to N9 of the
design review. At the ports, release 2.0 differs from release 1.6 only in these points, which the
interface document specifies:

- A mapper at the average ODU4 rate gets no ODU-AIS frame, and it may leave a gap of up to 400
  core_clk cycles, whether it makes the gap up from a backlog or not.
- After a core reset the lanes restart within 1.2 us of the first block taken with ``odu_sof``,
  and after a ser reset within 2.5 us of the release, with the mapper at the average rate.
- During an AXI reset, ``axi_phase`` is 0 from the third core_clk edge, where the divider stops,
  and a write that the reset meets is not made.
- A reset input must stay high for at least 6 ns between two assertions, besides staying low for
  at least 16 ns.

Everything else at the ports is release 1.6's. A FAS error request inverts FAS bytes 2 and 3, the
parity of RS codeword 5 of row 0 covers OA2 in FAS byte 5, and the ID register reads
``0x4F54_0002``, so software cannot tell release 2.0 from release 1.6 by the ID. The testbench's
rate runs (``make bench-rate``) and the reset assertion test (``make bench-reset-assert``) fail on
release 1.6's RTL.

``make release`` (also ``make release-2.0`` and ``make handoff``) runs synthesis, floorplan,
placement, clock tree, routing, timing repair and finish in ``build/pnr``, then the spare stage,
the release's final database and every hand-off view in ``build/release_2_0/pnr`` and
``build/release_2_0/handoff``. The layout runs with one set of settings, which carries what
releases 1.2 and 1.3 introduced: hold repair with the kit's hold cells, scan chains ordered again by
clock leaf once the clock tree is built, and the shift and capture constraints in every stage. The
left and bottom edge pins are placed from release 1.1's pin table
(``release/pins_release_1_1.csv``), so the ports, pin placement, pin order and outline are those
of every earlier release. The PHY views are generated from the layout, and the sign-off fails unless
they equal the committed views in ``views/``.

The cells are placed anew and the wires routed anew, so every mask changes, base layers and metal
alike. The chip takes release 2.0's base layers and metal together and keeps no layer of release
1.4 or 1.6, and it must be timed again with release 2.0's views. The spare stage
(``flow/spare_1_4.tcl``) puts spare cells into release 2.0's fill by release 1.4's rules, starting
from ``build/pnr``'s final database. Release 2.0's spare table has release 1.4's columns, and
every spare in it is free. The stage's summary (``build/release_2_0/pnr/5_eco_summary.txt``) and
the README give release 2.0's counts.

Release 2.0's sign-off configuration is ``signoff/otu4_tx.toml``. It holds the locked limits and
the functional and shift modes, judges ``rtl/`` through ``build/syn`` and ``build/release_2_0``,
fails unless the PHY views rebuilt from the layout equal ``views/``, and holds the release to
``build/pnr``'s final DEF with a frozen table (ports, pins, pin order, outline, placement and clock
tree, with the spare flops as the one exception). Its goals are no cell moved or removed and a hold
slack of at least 10 ps. Since every mask is new, no frozen table against an earlier release, no
released DEF and no mask list apply. ``make signoff`` builds the release, signs it off and then runs
the own checks, ``make handoff-check``, ``make path-report`` and ``make bench-rate`` on its layout.

The release run is R14 (``runs/14_release_2_0.rst``): ``signoff run signoff/otu4_tx.toml --release``
on commit ``253591c`` gave ``SIGNOFF PASS``, 31 checks passed, with antenna, levels and faults not
applicable. The spare stage put 1,150 spare cells in 61 tiles, 55 of them flops, and moved,
removed or resized no cell. ``make signoff`` also runs the testbench's rate runs.

Release 1.6
===========

Release 1.6 makes ECO 2 again on release 1.4's final database, with release 1.5's function, RTL
patch and bench. A FAS error request inverts FAS bytes 2 and 3 of one frame, and the ID register
reads ``0x4F54_0002``, as in release 1.5. Release 1.5's stage routed every rewired net again from
its pins on any layer, so its metal revision changed 13 masks (M1 to M7 and V1 to V6). Release 1.6
holds V4 and every layer above it exactly as release 1.4 has them, so its metal revision changes
at most M1, V1, M2, V2, M3, V3 and M4, and every base layer is release 1.4's. No cell is added,
removed, moved or resized. Release 1.6 supersedes release 1.5 as the block's metal revision, and
release 2.0 supersedes release 1.6.

The stage
---------

``make release-1.6-stage`` runs three sessions on release 1.4's final database, joined by steps
of ``scripts/eco2_wires.py``:

#. Plan. ``flow/eco2_1_6_plan.tcl`` runs ``scripts/eco2_plan.py --id-select netlist``, which
   finds the registers, nets and free spares by query, as in release 1.5, and checks each new
   function over all values of its inputs. Before it uses a spare gate, it searches the netlist
   for a net that already gives the function or its complement. ``fe`` is ``_040858_``, as in
   release 1.5. No net gives the whole ID select: with ``scan_en`` and ``test_mode`` at 0, 37 nets
   give an AND of some of its terms or the complement. The plan takes two of them, ``_019756_``
   (every address term but ``araddr[5]``, inverted) and ``_019724_`` (ARREADY AND ARVALID), and
   joins them with ``araddr[5]`` (``net7503``) and the AXI release register in three spare gates,
   in place of release 1.5's twelve. The output of the three gates equals the whole select
   (ARADDR[11:2] at 0, ARVALID, ARREADY and not the AXI reset) over all 8,192 values. In all,
   the plan uses 33 spares (release 1.5 used 41) and changes 102 pin connections on 68 nets
   (release 1.5 changed 88).
#. Cut. ``scripts/eco2_wires.py cut`` lists each changed net from release 1.4's DEF with its
   shapes by layer and its class (it gains pins only, it loses pins, or it is a single-load D net
   whose load moves to a fold) in ``eco2_cut.txt``. Ten nets reach V4 or above: eight D nets of
   bytes 2 and 3, ``_019724_`` and ``net7503``. Each keeps every shape at V4 and above and is cut
   below V4 at one VIA45 stack, and its new piece starts from that stack's M4 landing. The other
   58 nets lie wholly on M4 and below and are cleared and routed again. ``_040858_`` is one of
   them, because in release 1.4's DEF it lies on M2 and M3 only. No upper stub is left, since each
   cut stack's landing starts a new piece.
#. Route. ``flow/eco2_route_1_6.tcl`` reads the cut's layout, turns every other net into special
   wiring with its own shapes (58,891 nets, 1,170,898 shapes), so that the router can move none of
   them, and routes the 68 nets on M2 to M4 with M1 for pin access. Its 332 violations all lie
   between held port metal and the die's notch, and none is on a new piece.
#. Splice. ``scripts/eco2_wires.py splice`` joins the new pieces to the kept wiring and stops on
   any shape above M4 that the route session drew. The router ends a piece on the landing 11 nm
   beside the via's point, which the router's check counts as a dead end, so the splice moves each
   such end along its track to the via's point, inside the via's M4 enclosure.
#. Check. ``flow/eco2_1_6.tcl`` reads the spliced wiring into release 1.4's database, checks it
   with the router's own checker, times both modes at SS, TT and FF on its own extraction, and
   stops on an end below its target or a slew over 320 ps on the changed nets. It writes release
   1.6's spare table and the list of changed nets. ``scripts/eco2_wires.py upper`` then stops on
   any shape at V4 or above that differs from release 1.4's DEF.

The figures that follow come from the stage's runs in the working build. The route session drew
only these shapes:

.. list-table:: Shapes drawn by the route session
   :header-rows: 1

   * - M1
     - V1
     - M2
     - V2
     - M3
     - V3
     - M4
     - V4 and above
   * - 277
     - 277
     - 1,092
     - 411
     - 923
     - 182
     - 284
     - 0

On release 1.4's database the router's check of the spliced layout found no violation, and no
cell was added, removed, moved or resized. Every shape at V4 and above, 150,727 shapes of 8,892
nets and the special nets, equals release 1.4's. On release 1.5's DEF the same check fails, with
56 nets changed and 175 V4 shapes added. The worst slew on the changed nets is 287.1 ps at SS.
Against release 1.4, setup moved by at most 0.2 ps in any mode and corner (146.5 to 146.3 ps in
the functional mode at SS) and hold did not move. The new paths keep at least 176.1 ps of setup at
SS (from the slot tag registers) and 61.4 ps of hold at FF (from ``s_axi_araddr``).

The bench is release 1.5's with one more check and a third planted fault. Release 1.5's bench
found frame 0's start from the FAS error requests themselves, so a fault that puts a request into
the wrong frame only moved the start that it found. ECO 2's test patch now finds the start from the
SM_CONTROL writes, which overhead insertion takes three cycles after the frame start, and holds a
FAS error request at each edge from four before the start to three after it.
``tests/faults/eco2_fas_error_early.patch`` puts a request written in the two cycles before a
frame's first block reaches overhead insertion into that frame, and the bench catches it
("ERROR fas error: request held from c244 went into frame 0 instead of frame 1 (start c244)").
The other two faults are still caught, and the correct copy passes its 17 runs.

Release 1.6's sign-off configuration is ``signoff/otu4_tx_1_6.toml``. It holds the locked limits,
the functional mode and release 1.3's shift mode, ECO 2's patched copy and a frozen table against
release 1.4's final DEF. The table keeps ports, pins, pin order, outline, base layers and clock
tree, and holds V4, M5, V5, M6, V6, M7, V7, M8, V8, M9 and Pad. Its goals are release 1.5's: cell
area at most 9,548.3 um2, power at most 105.8 mW, hold at least 10 ps, setup at least 100 ps and
no cell added, removed, resized or moved. Run with ``--only frozen`` on release 1.5's final DEF,
the frozen table fails with 11 of 17 items passed, because V4 (56 changes), M5 (56), V5 (23),
M6 (23), V6 (9) and M7 (9) differ. Among release 1.6's own checks, the mask list fails on any
changed mask beyond M1 to M4 and V1 to V3, the spare routes check holds the changed nets to the
stage's list, and the wiring check at V4 and above holds release 1.6's DEF to release 1.4's and
is seen to fail on release 1.5's layout. The release run is R13 (``runs/13_release_1_6.rst``):
``signoff run signoff/otu4_tx_1_6.toml --release`` on commit ``5268606`` gave ``SIGNOFF PASS``
with 31 checks, its goals and frozen table passing (cell area 9,548.2 um2, power 105.705 mW, hold
+12.4 ps, setup +150.1 ps, 68 nets rerouted). The final DEF has sha256 ``6259a24d...``.

The mask list (``otu4_tx_mask_list.csv``) finds every base layer and every layer from V4 up equal
to release 1.4's, and seven masks changed: M1, V1, M2, V2, M3, V3 and M4. Release 1.6 does not
reach five masks, because the cut lower pieces and the cleared nets hold M4 and V3 shapes.

At commit ``3bd1d3b`` you build release 1.6 with ``make release-1.6``. It builds release 1.4 and
ECO 2's patched copy if needed, runs the stage and writes the final database and every hand-off
view, with the spare table and the mask list, in ``build/release_1_6/``. ``make signoff-1.6`` signs
it off and runs the own checks, hand-off checks and path report on its layout, and that commit's
``make signoff`` does the same as part of its full run. ``make eco2-drc-1.6`` runs further DRC
seeds until every window that the rewired nets and used spares touch has been drawn or six seeds
have run, and ``make eco2-windows-1.6`` lists the run that drew each touched window. ``make
eco2-test``, ``make eco2-bench-on-1.4`` and ``make eco2-faults`` run ECO 2's bench on its patched
copy, on release 1.4's RTL and on the three planted faults.

Release 1.5
===========

Release 1.6 supersedes release 1.5 as the block's metal revision, and release 1.5's masks are not
to be made. At commit ``3bd1d3b`` release 1.5 is built to its hash (``afa4286d...``) with ``make
release-1.5``, and that commit's ``make signoff`` compares its final DEF with the released one.

Release 1.5 is the first metal revision of release 1.4. It keeps release 1.4's base layers, spare
cells included, and has new metal and vias. A FAS error request (ERR_INSERT bit 0) now inverts FAS
bytes 2 and 3 of one frame in place of byte 0, so a FAS-error frame carries ``F6 F6 09 D7 28`` and
its LLM, where releases 1.0 to 1.4 send ``09 F6 F6 28 28``. A frame aligner that checks only 32 of
the 48 FAS bits, as G.709's multilane annex allows, may leave byte 0 out and then never sees the
FAS error of releases 1.0 to 1.4, but it must check the OA1 to OA2 transition. The parity covers
the inverted bytes as sent, so in a FAS-error frame sent with ``CONTROL.FEC_EN`` at 1 the parity of
RS codewords 0, 2 and 3 of row 0 differs from release 1.4's as well. The ID register reads
``0x4F54_0002``, so that software can tell release 1.5 from releases 1.0 to 1.4, which read
``0x4F54_0001``. Nothing else changes at any port. The RTL, model and bench change is
``eco/eco2/``, applied on top of functional ECO 1's patched copy.

``flow/eco2_1_5.tcl`` reads release 1.4's final database. ``scripts/eco2_plan.py`` finds by query
the slot tag registers that overhead insertion reads, the FAS byte and read-data registers, the
AXI ports and the free spares, with each register's QN polarity taken from the netlist. It checks
each new function over all values of its inputs before anything changes. The stage rewired 41
spares:

- The gates of FAS byte 0 take ties in place of the FAS error.
- The 16 D pins of bytes 2 and 3 take their old value folded with the FAS error in a frame start,
  shared out over five spare buffers.
- Read data bits 0 and 1 take the ID select under the read registers' own load condition.

The stage routed only the 88 nets whose pins changed, with every other net held, and no cell was
added, removed, moved or resized. The mask list (``otu4_tx_mask_list.csv``) finds every base layer
equal to release 1.4's and 13 masks changed (M1 to M7 and V1 to V6). Release 1.5's spare table
marks the used spares with their connections.

The first layout failed the sign-off's electrical check on 16 slews, because one gate drove all 16
folds. The spare buffers and a slew stop in the stage fixed it (``runs/12_release_1_5.rst``). The
bench's new run ``fas_error_and_id`` and ECO 2's far-end checks fail on release 1.4's RTL
(``make eco2-bench-on-1.4``). ``make eco2-faults`` shows the bench catching the two faults of the
plan's review planted in the RTL, which are the ID select folded in from the address alone and the
FAS error taken from the AXI request.

Release 1.5's sign-off configuration is ``signoff/otu4_tx_1_5.toml``. It holds the locked limits,
release 1.4's modes, ECO 2's patched copy and a frozen table against release 1.4's final DEF
(ports, pins, pin order, outline, base layers and clock tree, with no exception). Its goals are
cell area at most 9,548.3 um2, power at most 105.8 mW, hold at least 10 ps, setup at least 100 ps
and no cell added, removed, resized or moved.

The release commit is ``81e8f56``, and ``signoff run signoff/otu4_tx_1_5.toml --release`` on it
gave ``SIGNOFF PASS`` in run R12, with 31 checks passed and nothing pending. It measured setup
slack of +150.2 ps, hold of +12.4 ps, 9,548.2 um2 of cells and 105.705 mW at the workload, core_clk
insertion of 326.3 ps and skews of 42.4, 12.3 and 21.0 ps (core, axi, ser) at SS. Release 1.5
replaced release 1.4 as the release only then, and release 1.4 stays the hand-off of the base
layers.

At commit ``3bd1d3b`` you build release 1.5 with ``make release-1.5``. It builds release 1.4 if
needed, runs the metal-only stage and writes the final database and every hand-off view, with the
mask list, in ``build/release_1_5/``. ``make signoff-1.5`` signs it off and runs the own checks,
hand-off checks and path report on its layout. ``make eco2-drc`` runs further DRC seeds, and ``make
eco2-windows`` lists the windows that the rewired nets and used spares touch with the run that drew
each. ``make eco2-test``, ``make eco2-bench-on-1.4`` and ``make eco2-faults`` run ECO 2's bench on
its patched copy, on release 1.4's RTL and on the two planted faults.

Release 1.4
===========

Release 1.4 puts spare cells into release 1.3's base layers, so that a defect found once the
chip's base masks are made can be fixed by rewiring alone. ``flow/spare_1_4.tcl`` reads release
1.3's final database and puts a cluster into every 19.44 um tile whose fill has room clear of the
signal wires on M1 and M2. A cluster holds three inverters, a buffer, two NAND2, two NOR2, AOI22,
OAI22, XOR2, XNOR2 and AO22, with a tie-high and a tie-low cell, in the kit's smallest regular-Vt
sizes. Twelve tiles of control logic get a second cluster of gates. A tile also gets one scan flop
of the design's kind where an ungated core_clk leaf with hold headroom has a sink within 10 um,
and the flop's clock joins that leaf. Every spare input is tied (D, SI and SE of the flops low),
every output is open, and every cell and net is named ``spare_`` and its tile. The spares are
routed with every other net held, so no placed cell moved, no wire of the function changed and no
hold cell was added. In all, 1,150 cells in 61 tiles with 55 flops take 99.9 um2. The spare table
(``otu4_tx_spare_cells.csv``) is a hand-off view, and the integration guide says how a metal-only
fix uses it. The floorplan document gives the plan and its rules, which release 2.0's spare stage
applies to its own layout.

A trial in seven tiles ran the sign-off's structure, equiv, rtl, gatesim, constrained,
electrical, frozen and lvs checks and the own checks first. Only ``frozen`` rejected anything, the
spare flops as new clock-tree sinks, and its exception was written from that output. The first
full layout passed its sign-off but had let the router move 84 nets of the function out of the
spares' way, and that layout was built again (``runs/11_release_1_4.rst``).

Release 1.4's sign-off configuration is ``signoff/otu4_tx_1_4.toml``. It holds the locked limits,
release 1.3's modes and a frozen table against release 1.3's final DEF (ports, pins, pin order,
outline, placement and clock tree, except the spare flops). Its goals are cell area at most
9,637.3 um2, power at most 106.128 mW, hold at least 10 ps, setup at least 100 ps and no cell
moved or removed. The release commit is ``ab855ee``, and
``signoff run signoff/otu4_tx_1_4.toml --release`` on it gave ``SIGNOFF PASS`` (run R11), with
setup slack +150.3 ps, hold +12.4 ps, 9,548.2 um2 of cells and 105.689 mW at the workload, core_clk
insertion of 326.3 ps and skews of 42.8, 12.3 and 21.0 ps (core, axi, ser) at SS.

At commit ``3bd1d3b`` you build release 1.4 with ``make release-1.4``. It builds release 1.3 if
needed, runs the spare stage and writes the final database and every hand-off view, with the spare
table, in ``build/release_1_4/``. ``make signoff-1.4`` signs it off and runs the own checks,
hand-off checks and path report on its layout. ``make spare-drc`` runs further DRC seeds, and
``make spare-windows`` lists the windows that the spares touch with the run that drew each.

Release 1.3
===========

Release 1.3 closes a hole in the shift timing of releases 1.0 to 1.2. Their shift constraints
hold ``scan_en`` at 1 by case analysis. At a clock gate's SE pin that constant disables the kit's
rising CLK to GCLK arc, so the 8,960 flops behind the 57 clock gates got no rising scan_clk edge.
Nothing that they launch or capture was timed in shift, nor any SE pin in any mode. Release 1.3's
shift constraints (``constraints/otu4_tx_shift_1_3.sdc``) leave ``scan_en`` free and time it from
the port into every SE pin with the scan budget of 2.0 ns and 0 ps. One ``shift`` mode therefore
times the shift cycles and the capture cycle at SI, D and SE of every flop, ENA and SE of every
gate and D of each lockup latch.

On release 1.2's layout the new constraints showed no setup or hold miss at SS or FF in any class,
so release 1.3 is that layout unchanged. ``flow/release_1_3.tcl`` times release 1.2's final
database in both modes, stops on any miss, and writes it as release 1.3's stage, and its final DEF
equals release 1.2's (``e5c7ec56...``). No cell, clock root or tree changed. The hand-off shift
constraints are written anew from the new mode, and the other views equal release 1.2's. The own
check ``scan timing`` (``scripts/scan_timing.py``) counts every chain member, lockup latch and
clock gate with a rising scan_clk and setup and hold checks at its scan pins at SS and FF. It
fails on release 1.2's constraints (6,823 of 15,783 chain members with a rising edge, no SE pin
timed) and passes on release 1.3's. The sign-off's own ``constrained`` check had passed release
1.2's shift mode.

Release 1.3's sign-off configuration is ``signoff/otu4_tx_1_3.toml``, with the locked limits, its
own two modes, a frozen table and goals. The sign-off refuses release 1.2's final DEF as the start
of release 1.3, whose final DEF is the same file ("frozen.start is the final layout itself"), and
cannot read release 1.2's database. Its ``frozen`` check therefore starts from release 1.2's final
netlist and holds the ports, every cell and connection, the clock tree and the logic. Placement,
cells and fill, pins, pin order, outline and wires are held by ``make release-defs`` at commit
``3bd1d3b``, which compares release 1.3's final DEF with release 1.2's released one by sha256. That
split stands in ``signoff/pending`` as ``release_1_3_frozen_layout``. Sign-off version 1.6d, tried
during releases 1.5 and 1.6, gives the same refusal. The goals are hold at least 10 ps, setup at
least 100 ps, cell area at most 9,495.5 um2 and power at most 106.128 mW. The release commit is
``cad1edd``, and ``signoff run signoff/otu4_tx_1_3.toml --release`` on it gave ``SIGNOFF PASS``
(run R10).

At commit ``3bd1d3b`` you build release 1.3 with ``make release-1.3``, which writes it in
``build/release_1_3/``, and ``make signoff-1.3`` signs it off.

Release 1.2
===========

Release 1.2 is a new layout of release 1.1's function, built to take back the area of hold repair.
It lays out the same patched copy and synthesis as release 1.1, with no RTL or bench change, at
release 1.1's outline, ports, pins, pin order and PHY views. Releases 1.2 to 1.4 are the same as
release 1.1 at every port. Release 1.1 met hold at FF with 13,014 hold buffers (1,026.8 um2, 0.82
mW), and release 1.2 meets it with 2,406 hold cells (154.2 um2, 0.13 mW at the workload). The causes
and the fixes are in ``runs/09_release_1_2.rst``:

- The chains are ordered again once the clock tree is built, inside each clock domain by clock
  leaf, so that a shift hop stays within one leaf net or goes from a later leaf to an earlier one.
  Hops into a later leaf drew 55% of release 1.1's hold buffers.
- Hold repair may use the kit's hold cells HB2xp67 to HB4xp67 and swaps each new cell down to the
  smallest one that still meets the target, HB1xp67 included. It keeps 110 ps of setup margin on
  every path it slows, and setup repair never sees the hold cells.
- The router's hold repair is kept to the ends that miss its target. On release 1.0's routed
  database it had given 2,149 buffers to 46 ends below the target (``tools/README.rst``).
- The chain table for the tester is ``build/release_1_2/handoff/otu4_tx_scan_chains.csv``, and the
  own scan check traces it in the hand-off netlist.

At commit ``3bd1d3b`` these changes sit behind the release setting ``PNR_RELEASE``, whose default
builds releases 1.0 and 1.1 exactly as released, and that commit's ``make signoff`` checks both
final DEFs against R07's and R08's. Release 2.0's layout makes them without a setting.
Release 1.2's sign-off configuration is ``signoff/otu4_tx_1_2.toml``, with the locked limits and a
frozen table against release 1.1's layout (ports, pins, pin order, outline). Its goals are set
from the hold-cell count: cell area at most 9,812.8 um2, power at most 106.448 mW, hold at least
10 ps and setup at least 100 ps. The own ``hold cells`` check holds the count and the hold cells'
power at half of release 1.1's.

The release commit is ``6c022d9``, and ``signoff run signoff/otu4_tx_1_2.toml --release`` on it
gave ``SIGNOFF PASS`` (run R09). Its shift constraints, like those of releases 1.0 and 1.1, hold
``scan_en`` at 1 and so leave the flops behind clock gates and every SE pin untimed (see release
1.3).

At commit ``3bd1d3b`` you build release 1.2 with ``make release-1.2``, which writes it with the scan
chain table in ``build/release_1_2/``, and ``make signoff-1.2`` signs it off.

Release 1.1
===========

Release 1.1 is functional ECO 1 on release 1.0's final layout. FEC encoder 5 computes the parity of
codeword 5 of row 0 with OA2 (``28``) in FAS byte 5, while the byte is still sent as the LLM, as if
the LLM were written in after the FEC. Release 1.0 computes that parity over the LLM, so a far end
that puts OA2 back before decoding corrects one symbol in codeword 5 of row 0 of every release 1.0
frame whose LLM is not 40 (``28``), which uses FEC margin and shows corrected errors on a clean
link. Only those 16 parity bytes (byte 5 of block columns 239 to 254 of row 0) change at the ports,
scrambled or not, and only in frames sent with ``CONTROL.FEC_EN`` at 1 whose LLM is not 40. The ID
register reads ``0x4F54_0001`` in both releases, so software cannot tell them apart. The RTL and
test changes are the patches in ``eco/eco1/``, which make applies to a copy. ``flow/eco1.tcl`` adds
12 cells in a fill window of release 1.0's final database, with no placed cell moved and 30 nets
rerouted.

The release commit is ``03641be``. ``signoff run signoff/otu4_tx_eco1.toml --release`` on it gave
``SIGNOFF PASS`` (31 checks passed, nothing pending), with the frozen table against release 1.0's
layout and the ECO's goals passing. The own checks, ``make handoff-check`` and
``make path-report`` passed on the ECO's layout. The ECO's own path now limits setup, at +105.1 ps
against R07's +150.5 ps. Release 1.1 meets hold at FF with 13,014 hold buffers. Its shift mode
leaves the flops behind clock gates and every SE pin untimed, as release 1.2's does. The sign-off
DRC sample of run R08 drew 4 of the 7 windows that the ECO touches. A further
``--only drc --seed 3`` run on its layout drew the other 3, all clean
(``runs/10_release_1_3.rst``).

At commit ``3bd1d3b`` you build release 1.1 with ``make eco1``, which writes it in ``build/eco1/``,
and ``make signoff-1.1`` signs it off. ``make eco1-bench-on-1.0`` runs the ECO's bench on release
1.0's RTL, which must fail.

Release 1.0
===========

The release commit of release 1.0 is ``e41568d``, signed off in run R07 (``runs/07_release.rst``)
with ``SIGNOFF PASS``, 30 checks and nothing pending, setup +150.5 ps, hold +14.5 ps and IR drop
0.71%. The RTL is frozen at commit ``259f71f`` with ``LANE_FIFO_DEPTH`` = 8. At commit ``3bd1d3b``
release 1.0's RTL, flow scripts and constraints still build it unchanged, because release 1.2's
changes sit behind the release setting there, and the rebuilt final DEF equals R07's. Its shift
mode leaves the flops behind clock gates and every SE pin untimed, as release 1.2's does.

At commit ``3bd1d3b`` you build release 1.0 with ``make handoff``, which writes the layout and every
hand-off view in ``build/handoff/``, and ``make signoff-1.0`` signs it off. In this tree ``make
handoff`` builds release 2.0.
