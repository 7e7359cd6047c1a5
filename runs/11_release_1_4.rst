Release 1.4: spare cells in the base layers
===========================================

Run R11 is release 1.4: release 1.3's final layout (R10, final DEF ``e5c7ec56...``) with 1,150
spare cells in its fill, signed off against release 1.3's DEF. ``make release-1.4`` built it into
``build/release_1_4`` at 8 threads. ``flow/spare_1_4.tcl`` reads release 1.3's final database,
puts the clusters into fill that no signal wire on M1 or M2 crosses, ties them, joins each spare
flop to a clock leaf chosen by headroom, routes the new connections with every other net held,
times both modes at SS, TT and FF, and stops on any end below its target. Release 1.0's final and
hand-off rules then write the final database, GDS and views there, and the spare table
(``otu4_tx_spare_cells.csv``). The final DEF has sha256 ``8214a89d...``.

.. image:: 11_release_1_4.png

The layout with the spares marked (``make release-1.4`` writes ``spares.png``): spare gates in
green, spare flops in red, and the 55 clock leaves that gained a flop in magenta, over the placed
cells in grey.

Trial
-----

Before the stage was built in full, a trial put clusters into seven tiles of a copy of release
1.3's final database (``make release-1.4 R14_DIR=build/release_1_4_trial SPARE_TILES="t00_05 t03_04
t04_00 t04_01 t05_08 t08_05 t10_01"``): 156 cells in ten clusters, six flops, with their ties and
clock connections. Each sign-off check ran with ``--only`` and its own ``--out``
(``build/signoff/trial_r14_<check>``), and the own checks ran on the trial's layout and on the
parasitics of ``--only parasitics``.

.. list-table:: Trial verdicts
   :header-rows: 1
   :widths: 26 14 60

   * - check
     - verdict
     - what it said of the spares
   * - structure
     - PASS 7/7
     - nothing; its notes list the same 3 latches, 2 constant outputs and 4 unread inputs as
       release 1.3
   * - equiv
     - PASS 6/6
     - nothing (compared with scan_en = 0, scan outputs left out, as before)
   * - rtl
     - PASS 6/6
     - nothing
   * - gatesim
     - PASS 22/22
     - nothing
   * - constrained
     - PASS 19/19
     - nothing: no spare flop shows as unclocked, since each is on a leaf
   * - electrical
     - PASS 13/13
     - nothing; note "neither Liberty nor the SDC limits fanout", as for release 1.3
   * - frozen
     - FAIL 5/6
     - ``clock_tree: 6 changes: spare_t00_05_flop (added), spare_t03_04_flop (added), ... and 1 more``
   * - lvs
     - PASS 7/7
     - nothing
   * - own: scan shift, chain rules
     - PASS
     - 8 chains pass, 15,783 of 15,783 flops chained, 6 spare flops with D, SI and SE tied low
   * - own: four-state, scan timing
     - PASS
     - nothing; scan timing puts the spare flops outside the chain table without failing
   * - own: clock report, lane table
     - PASS
     - insertion and skew equal to release 1.3's; lane spreads unchanged
   * - own: spare cells
     - PASS
     - 156 cells in 7 tiles, 6 flops, 13.1 um2

The frozen check is right: each spare flop is a new sink of a clock leaf, which is the intended
change. The exception ``except = ["spare_t*_flop"]``, written from that output, went into
``signoff/otu4_tx_1_4.toml`` with its reason, and the trial's frozen check then passed 7 of 7
items ("frozen.except allows 6 changes", and no exception that matches nothing). No other check
rejected anything, so no spare kind was changed and no ``tool:`` row was needed.

The function's wires
--------------------

The first full layout (1,226 cells in 66 tiles, 56 flops) passed a whole sign-off with
``--record``, but its figures showed two faults. The frozen check counted 294 rerouted nets where
the stage had changed 212 (56 leaves and 156 tie nets), and shift hold at SS fell from release
1.3's +13.2 ps to +11.6 ps. The worst shift hold end (``u_axi_regs.aw_addr[11]``, from the port
``s_axi_awaddr[11]``) had not changed. Its input budget had, because the earliest register clock
that sets the budget moved from 315.4 ps to 313.8 ps on a gated core_clk leaf that had no spare
flop. A comparison of every net's wires with release 1.3's DEF found 84 nets of the function
routed again, clock nets of gated branches among them: the router moves existing wires out of the
way of new ones, and the stage's own timing, on its own extraction, had not seen the change.

.. code-block:: text

   spare routes: 57799 nets in the start layout, 1226 spare nets added, 56 leaves with a spare flop (56 routed again), 84 other nets routed again
   SPARE ROUTES FAIL: 84 problems

The plan forbids that, so the stage was fixed in three ways and the layout built again:

- ``scripts/route_blockage.py`` lists the stretches of every row under a signal wire on M1 or M2
  of release 1.3's DEF, with 0.054 um to spare, and spares go only into the rest of the fill
  (265,083 fill sites left out). A spare under such a wire would short it or leave its pins no way
  in. With the other nets held, the trial's flop under an M2 wire shorted it.
- Every net other than the spare nets and the chosen leaves is ``FIXED`` and dont_touch while the
  spares route. ``set_dont_touch`` alone changed nothing (the trial's DEF was the same, byte for
  byte), while ``FIXED`` held the wires.
- A leaf keeps its wire and gains a stub to its flop, where the first layout had routed it anew.

The own check ``spare routes`` (``scripts/spare_routes.py``) now compares every net of the final
DEF with release 1.3's. It fails on any net of the function whose wires changed, and reports how
much of each leaf's wire is written alike. It failed on the first layout as above, and it fails on
a copy of the final DEF with one wire moved by a track (``tests/spare_routes_test.sh``). On
release 1.4:

.. code-block:: text

   spare routes: 57799 nets in the start layout, 1150 spare nets added, 55 leaves with a spare flop (55 changed), 0 other nets routed again
   SPARE ROUTES PASS: every net of the start layout keeps its wires, but the 55 clock leaves that a spare flop joined

The spares
----------

Tiles are the core's side over twelve, 19.44 um. 83 tiles have fill outside every macro with its
halo and every placement blockage, 78 of them fill clear of M1 and M2 wires, and 61 room for a
cluster. Twelve tiles with at least 8 control registers (AXI registers, frame sequencer, overhead
insertion and lane distributor control) take a second cluster of gates: t03_00, t03_01, t03_03,
t03_04, t04_00, t04_01, t04_02, t04_04, t05_00, t05_01, t05_04 and t05_05. The 17 tiles with too
few free sites are t01_02, t01_03, t01_10, t02_00, t02_01, t02_02, t02_08, t02_10, t07_01, t07_02,
t07_03, t07_04, t07_05, t08_02, t08_04, t08_05 and t09_05, mostly beside the SRAMs' pin channels
and in the lower right arm's lane banks. Cells there are up to about 30 um from a cluster, not the
plan's 15.

.. list-table:: Spare cells by kind (own check ``spare cells``)
   :header-rows: 1
   :widths: 30 20 25 25

   * - function
     - cell
     - count
     - area, um2
   * - INV
     - INVx1
     - 219
     - 9.579
   * - BUF
     - BUFx2
     - 73
     - 5.322
   * - NAND2
     - NAND2xp5
     - 146
     - 8.515
   * - NOR2
     - NOR2xp33
     - 146
     - 8.515
   * - AOI22
     - AOI22xp5
     - 73
     - 6.386
   * - OAI22
     - OAI22xp5
     - 73
     - 6.386
   * - XOR2
     - XOR2xp5
     - 73
     - 9.579
   * - XNOR2
     - XNOR2xp5
     - 73
     - 9.579
   * - AO22
     - AO22x1
     - 73
     - 9.579
   * - TIEHI, TIELO
     - TIEHIx1, TIELOx1
     - 73 each
     - 6.386
   * - SDFF (scan flop)
     - SDFHx1
     - 55
     - 20.047
   * - total
     -
     - 1,150 in 61 tiles
     - 99.873 of 189

A tile holds 16 cells (1.458 um2) with a flop, 15 (1.094 um2) without, and 31 (2.551 um2) with a
second cluster. The full count by tile is printed by the own check and the table is
``build/release_1_4/handoff/otu4_tx_spare_cells.csv``. Every input is tied, the tie-high nets carry
16 loads and the tie-low nets 15 (12 without a flop), and every output is open: 2,209 spare inputs
on 146 tie nets, 1,004 open outputs.

Spare flops and their leaves
----------------------------

Of 748 leaves, 172 qualify: 490 are behind a clock gate, 24 drive other cells or a lane output
flop, 40 arrive within 5 ps of their domain's latest sink at SS, 19 capture an end with less than
19 ps of hold in the flow's extraction over the six scenes, and 3 have a TT slew over 45 ps. 55
tiles took a flop, all on core_clk leaves, since no axi_clk or ser_clk leaf qualified with a sink
in a tile of its domain. Six tiles with a cluster have no flop: t02_04, t04_00, t10_03, t10_04,
t11_03 and t11_05.

.. list-table:: Chosen leaves (``spare_leaves.csv``, flow extraction)
   :header-rows: 1
   :widths: 50 50

   * - figure
     - over the 55 leaves
   * - worst captured hold before, over SS, TT, FF in both modes
     - +19.6 ps at the least
   * - the same after the flop and stub
     - +19.1 ps at the least
   * - stub (flop to nearest sink)
     - 3.6 um mean, 9.7 um at the most
   * - arrival before the domain's latest sink at SS
     - 6.1 ps at the least
   * - TT slew
     - 43.8 ps at the most

Clock trees and lanes, before and after
---------------------------------------

The own clock report and lane table on the sign-off parasitics, release 1.3 (R10) against release
1.4. Own check ``clock trees and lanes against release 1.3`` (``scripts/release_compare.py``, bars
2 ps and 1 ps) passed; it fails on a reference shifted by 2.5 ps and 1.2 ps
(``tests/release_compare_test.sh``).

.. list-table:: Functional insertion (latest) and skew, ps
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - clock
     - corner
     - insertion R10
     - insertion R11
     - skew R10
     - skew R11
   * - core_clk
     - SS
     - 326.2
     - 326.3
     - 42.8
     - 42.8
   * - axi_clk
     - SS
     - 311.6
     - 311.7
     - 12.3
     - 12.3
   * - ser_clk
     - SS
     - 211.9
     - 211.9
     - 21.0
     - 21.0
   * - core_clk
     - FF
     - 212.0
     - 212.0
     - 35.0
     - 35.0
   * - axi_clk
     - FF
     - 184.8
     - 184.8
     - 7.3
     - 7.3
   * - ser_clk
     - FF
     - 138.6
     - 138.6
     - 16.2
     - 16.2

core_clk has 14,959 sinks, 55 more than release 1.3's 14,904. The lane table is unchanged to the
tenth of a picosecond: spreads of 16.6, 18.8, 28.5 and 20.6 ps at SS and 7.5, 8.9, 14.3 and 12.3 ps
at FF for lanes 0 to 3, fwd_clk lane to lane 2.9 and 2.6 ps, against 60 and 200 ps. No spare leaf
drives a lane output flop.

Hold and setup
--------------

.. list-table:: Worst slack in sign-off, ps (R10, release 1.3, against R11, release 1.4)
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - mode
     - corner
     - setup R10
     - setup R11
     - hold R10
     - hold R11
   * - func
     - SS
     - +149.2
     - +150.3
     - +40.3
     - +40.3
   * - func
     - TT
     - +311.8
     - +311.6
     - +25.9
     - +25.9
   * - func
     - FF
     - +350.5
     - +350.1
     - +12.7
     - +12.8
   * - shift
     - SS
     - +795.7
     - +795.7
     - +13.2
     - +12.6
   * - shift
     - TT
     - +861.3
     - +861.3
     - +12.3
     - +12.4
   * - shift
     - FF
     - +898.2
     - +898.2
     - +12.7
     - +12.8

The stage's own timing, on the flow's extraction, read the same worst slacks before and after in
all six scenes (setup func SS +145.4 and +146.5 ps, hold shift TT +14.5 ps). Shift hold at SS fell
by 0.6 ps at the AXI inputs (``s_axi_awaddr[11]`` to ``u_axi_regs.aw_addr[11]``, +12.6 ps). That
end is on no spare leaf: its input budget follows the earliest register clock, which is now
``u_axi_regs.row_drop_snapshot[3]`` on ``clknet_leaf_142__018108_``, a leaf that gained a flop
and whose wire was written anew round the stub, at 314.8 ps against 315.4 ps. The goal of +10 ps
holds. The worst paths per class are in ``build/release_1_4/own_checks/timing/worst_paths_*``
(``make path-report``, 4 of 4 runs). None starts or ends on a spare cell:

.. code-block:: text

   SS func setup  +150.3  u_axi_regs.row_drop_count[1] -> u_axi_regs.row_drop_count[31]/D (core_clk)
   FF func hold    +12.8  u_lane_bank0.write_data_q[39] -> u_lane_bank0.u_sram0.u_ram/wd_in[39] (core_clk)
   FF func hold    +15.2  u_lane_tx3.lane_data[39] -> u_lane_tx0.fill_ok/SI (ser_clk)
   SS shift setup +4498.1 scan_lockup_0_0 -> u_row_buffer.out_data[22]/SI (scan_clk)
   FF shift hold   +12.8  u_lane_bank0.write_data_q[39] -> u_lane_bank0.u_sram0.u_ram/wd_in[39] (scan_clk)

DRC windows
-----------

``make spare-windows`` lists the windows of the sign-off's 24 by 24 grid (9.9 um) that spare
cells, tie nets and the spare flops' leaves touch, with the run that drew each
(``scripts/drc_windows.py`` on the runs' window layouts, then ``scripts/eco_windows.py``). It takes
each leaf's whole wire, not only its stub, so it lists more windows than the stubs touch. The
stage touches 162 windows. ``make spare-drc`` then ran further seeds of release 1.4's DRC, each
with its own ``--out`` (``build/signoff/drc_r14_s1`` to ``drc_r14_s6``), two to four side by side,
about 3 GB each. Every run was clean (0 markers judged).

.. list-table:: Touched windows drawn, by run
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - windows drawn
     - new on the L
     - touched windows still undrawn
   * - R11 record run (default seed)
     - 116
     - 115
     - 35 after seeds 1 and 2
   * - seed 1
     - 116
     - 54
     -
   * - seed 2
     - 116
     - 36
     -
   * - seed 3
     - 116
     - 21
     - 18 after seeds 3 and 4
   * - seed 4
     - 116
     - 17
     -
   * - seed 5
     - 116
     - 6
     - 12 after seeds 5 and 6
   * - seed 6
     - 116
     - 3
     -

The seven runs drew 243 of the L's 432 windows and 150 of the 162 touched windows; the run that
drew each is in ``build/release_1_4/own_checks/spare_windows/windows.txt``. Six further seeds have
run, so the 12 touched windows below were drawn by no run and are unchecked:

.. list-table:: Touched windows that no run drew
   :header-rows: 1
   :widths: 10 90

   * - window
     - what touches it
   * - 2,5 and 2,6
     - wire of ``clknet_leaf_45__018108_`` (leaf of ``spare_t00_04_flop``) only
   * - 3,18
     - ``spare_t01_09_ao22``, ``_inv0``, ``_nor2_0``, ``_tiehi``
   * - 3,23
     - ``spare_t01_11_ao22``, ``_inv0``, ``_inv1``, ``_nand2_1``, ``_nor2_0``, ``_tiehi``
   * - 4,8
     - ``spare_t02_04_inv0``, ``_tielo`` and ``spare_t02_04_tielo_net``
   * - 5,1
     - wire of ``clknet_leaf_127__018108_`` (leaf of ``spare_t03_00_flop``) only
   * - 6,0
     - the whole first cluster of t03_00 with its flop, its tie nets and ``clknet_leaf_127__018108_``
   * - 9,23
     - wire of ``clknet_leaf_65__018108_`` (leaf of ``spare_t04_11_flop``) only
   * - 12,11, 13,11 and 14,11
     - wire of ``clknet_leaf_18__018108_`` (leaf of ``spare_t05_05_flop``) only
   * - 20,11
     - wire of ``clknet_leaf_171__018108_`` (leaf of ``spare_t10_05_flop``) only

The clusters were placed for the design; no cluster was moved to suit the sample.

Chain trace on a spare flop with SE high
----------------------------------------

The chain trace (``scripts/scan_chains.py``, under the own check ``scan shift``) leaves cells named
``spare_*`` out of the chains and checks that their D, SI and SE are tied low.
``tests/spare_chain_test.py`` adds one more spare flop to copies of release 1.4's final netlist,
once with SE on a tie-low net and once on a tie-high net, and passes only when the first trace
passes and the second fails on that pin:

.. code-block:: text

   spare_chain_test: build/release_1_4/handoff/otu4_tx.v, 55 spare flops, spare flop spare_t05_12_flop added on clknet_leaf_45__018108_
   spare_chain_test: SE on spare_t05_12_tielo_net: status 0, SCAN CHAINS PASS: 8 chains of 1972 to 1973 flops, 15783 flops
   spare_chain_test: SE on spare_t05_12_tiehi_net: status 1, SCAN CHAINS FAIL: 0 of 8 chains broken, 1 spare flop pins not tied low
     scan_chains: spare flop spare_t05_12_flop pin SE is not tied low: on net spare_t05_12_tiehi_net, driven by TIEHIx1_ASAP7_75t_R spare_t05_12_tiehi/H
   SPARE CHAIN TEST PASS: the tied spare flop passed, and SE of spare_t05_12_flop on a tie-high net failed with status 1

The same rule in the DEF (``tests/check_floorplan.py --scan-only``) fails on a case with a spare
flop's SE on a tie-high net (``tests/cases/scan_spare_flop.def``), and both run in the own check
``own checks on bad inputs``. On release 1.4 the chain rules pass with 15,783 of 15,783 flops
chained and 55 spare flops tied, and the scan shift simulation passes all eight chains.

Sign-off
--------

The record run, ``signoff run signoff/otu4_tx_1_4.toml --record`` on the layout of ``0293768``
(the same stage and final DEF as the release commit ``ab855ee``), in the working build:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 443 s
   PASS  slack        48 of 48 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 3182 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS otu4_tx_1_4: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Goals and frozen figures (R11)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - goal
     - R11
   * - cell area
     - at most 9,637.3 um2
     - 9,548.2 um2 (R10 9,448.3)
   * - power at the workload
     - at most 106.128 mW
     - 105.689 mW (R10 105.600; clock 4.492 against 4.470 mW)
   * - hold slack
     - at least +10 ps
     - +12.4 ps
   * - setup slack
     - at least +100 ps
     - +150.3 ps
   * - cells moved, removed
     - 0, 0
     - 0, 0
   * - cells added, resized; nets rerouted
     -
     - 1,150, 0; 201 (55 leaves, 146 tie nets)

The release run R11 is ``signoff run signoff/otu4_tx_1_4.toml --release``, run by the clean ``make
signoff`` of the release commit ``ab855ee`` (``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone with an empty HOME, 8 threads). The five final DEFs matched the released ones first,
release 1.4's included (``8214a89d...``). The run gave the same figures as the record run:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 446 s
   PASS  slack        48 of 48 items passed, 464 s
   PASS  drc          3 of 3 items passed, 1621 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otu4_tx_1_4: 30 passed; not applicable: lock, antenna, levels, faults

``lock`` has nothing to compare in a clone away from the locked copy; ``--only lock`` in the
working tree on the same files passed (2 of 2 items). The frozen check allowed the 55 spare flops
("frozen.except allows 55 changes") and found no other change.

Own checks on release 1.4's layout (``make checks-1.4`` in the working build, on the record run's
parasitics): 19 of 20 own checks passed (four-state RTL and netlist, scan shift 8 of 8 chains,
SLVT share 1.58%, utilization 58.59%, clock trees and lane tables at SS and FF, PHY view,
hand-off constraints, scan chain rules, hold cells 2,406 and 0.130 mW, scan timing, spare cells,
clock trees and lanes against release 1.3 and its test on a shifted reference, spare routes and
its test on a moved net), hand-off checks 3 of 3, path report 4 of 4. The miss was one case of
``own checks on bad inputs``: it expected the chain test's pass line with ``spare_t05_07``, a
name that release 1.4's own spares now take, so the test had picked ``spare_t05_12``. ``0edcc56``
matches any tile there, and the self-test then passed 53 of 53 cases on release 1.4's layout.
The clean ``make signoff`` of ``ab855ee`` gave the same, 19 of 20, since it ran before that fix,
with hand-off checks 3 of 3 and path report 4 of 4. It took 2 h 11 min and ended with exit status
2 for that one case. Its sign-off's process tree reached 26.7 GB, and the machine 32.2 GB with the
DRC seeds and the working build's checks beside it.

What failed or went unchecked
-----------------------------

- The first full layout let the router move 84 nets of the function. It passed its sign-off, so
  only the frozen figure ``nets_rerouted`` and the 0.6 ps hold change showed it. The stage now
  holds those nets, and ``spare routes`` checks every net.
- ``set_dont_touch`` on a net does not stop the router from moving its wires here; only the
  ``FIXED`` wire type did.
- 17 tiles have too little free fill for a cluster, so cells there can be up to about 30 um from
  a cluster. Six cluster tiles have no flop, and no axi_clk or ser_clk leaf took a flop.
- Shift hold at SS at the AXI inputs fell by 0.6 ps through the input budget (see above).
- DRC windows that no run drew are unchecked (see above).
- The trial's verdicts are from the stage before the routing fix; the final stage's layout was
  judged by the whole sign-off, not by a second trial.
- Each leaf's wire is compared piece by piece with release 1.3's only as a count; a leaf's wire
  written anew round its stub is not judged by the own check, only by the timing and clock checks.
