Release 1.2: hold-repair area and power recovery
================================================

Run R09 is release 1.2, a new layout of release 1.1's function: the same patched copy of
functional ECO 1 and its synthesis (``build/eco1/syn``), with no RTL or bench change, at release
1.1's outline, ports, pins, pin order and PHY views. ``make release-1.2`` built it into
``build/release_1_2`` at 8 threads, with the layout stages of release 1.0 under the release setting
``PNR_RELEASE=1.2``. Release 1.1 holds hold at FF with 13,014 hold cells, 9.9% of its cell area;
release 1.2 holds it with 2,204, and every bar of release 1.1 stays except where this record says
otherwise.

.. image:: 09_release_1_2.png
   :width: 500

Routed layout of release 1.2 by unit, as the README's picture (``make picture`` on release 1.2).

Diagnosis of release 1.1
------------------------

``scripts/hold_cells.py`` names every hold cell of release 1.1's final layout (R08) and the ends
that it serves, classes each end, and reads the cell's own power from R08's sign-off power report
at the workload. Which scene needed a cell and by how far its end was short are estimates: the
slack in four timing sessions on the sign-off's parasitics (func and shift at SS and FF) less the
delay of the end's hold-cell chain, with the wires as routed around the chain.

Release 1.1 holds 13,014 hold cells (10,336 BUFx2 and 2,678 BUFx4), 1,026.8 um2 or 9.9% of its
10,326.2 um2 of cells, in 9,072 chains that serve 10,444 ends. They draw 0.823 mW of the block's
54.45 mW of standard cells and SRAMs in the sign-off's power report.

.. list-table:: Hold cells of release 1.1 by cause (R08)
   :header-rows: 1

   * - cause
     - cells
     - area um2
     - power mW
     - ends
   * - scan SI, one leaf net
     - 4
     - 0.3
     - 0.000
     - 4
   * - scan SI, leaf nets of one domain
     - 7,193
     - 558.9
     - 0.387
     - 6,196
   * - scan SI, across domains
     - 2
     - 0.2
     - 0.000
     - 1
   * - functional D
     - 3,471
     - 281.1
     - 0.346
     - 2,490
   * - SRAM input
     - 325
     - 25.4
     - 0.041
     - 263
   * - other (mostly an inverter in front of a D)
     - 238
     - 19.8
     - 0.009
     - 1,490
   * - serving ends of two causes
     - 1,781
     - 141.1
     - 0.040
     -

By scene, 11,888 cells were needed at func FF, 907 at shift FF, 210 at shift SS and 9 at func SS.
By shortfall against the repair target of 15 ps, 2,279 cells serve ends that were not short,
4,800 ends short by up to 10 ps, 4,485 by 10 to 20 ps, 775 by 20 to 30 ps, 466 by 30 to 40 ps and
209 by more. The scan input's hold check has no condition on the scan enable, so the shift hops
are also checked in the functional mode, and func FF needed most of the cells.

Per stage of release 1.0's build, the clock tree stage left 7,304 hold cells, routing 10,865 and
the ECO stage 13,014.

Causes
------

**Chain order.** The stitching cuts the chains after global placement, in bands and before the
tree exists. Of the 15,780 shift hops that join two flops of one domain in release 1.2's
placement, 5,594 stayed within one leaf net, 5,063 went from a later leaf to an earlier one and
5,115 from an earlier leaf to a later one. A hop within one leaf met hold without a cell, and the
hops into a later leaf drew 7,193 of the cells, 55% of all.

**Choice of cell.** The repair's dont-use list bars the kit's hold cells, so every cell was a
BUFx2 (about 17 ps at FF for 0.073 um2) or a BUFx4, and an end short by 20 to 40 ps took two or
three of them.

**The router's hold repair pads ends that already meet its margin.** Release 1.0's ECO stage found
46 ends below the 15 ps target (45 scan inputs and one D pin, all at FF) and added 2,149 buffers.
Traced by end, every one of the 46 got a cell, 2,043 cells went on ends that already had 15 to 30
ps, and 78 on logic inputs. A probe on a copy of R07's routed database (run at 4 threads, where
the ECO gave the same 2,149) checked the lead that a repair on read parasitics loses the wire of
each net it splits: it does not. After ``insert_buffer`` on a net with read parasitics the split
net kept its extracted 2.61 fF, the new net got an estimate, and the other load of the net moved
by 0.3 ps. What the probe showed instead is that the repair pads ends that meet its margin and
mends the real misses last: with the 46 ends mended by hand first, the repair still added 2,022
buffers, and with a margin of 0 it added 125 and left 29 ends under 15 ps. The cell count never
grew during the repair, so nothing cascaded. The repair of the clock tree and routing stages
pads in the same way.

**Margins.** The repair aims 15 ps above zero on the flow's own extraction, on top of the 8 ps
hold uncertainty and the 5% early derate. Both allowances stay.

What changed
------------

Each change sits behind ``PNR_RELEASE`` or in a file that only release 1.2 reads, so releases 1.0
and 1.1 rebuild as released. Both final DEFs were rebuilt with the changed scripts and equal R07's
(``94048b39...``) and R08's (``6caf2083...``), and ``make release-defs`` checks them in ``make
signoff``.

- **Hold cells.** The hold repairs of the tree, route and ECO stages free HB2xp67 to HB4xp67 for
  hold alone, keep a setup margin of 110 ps (the setup bar of 100 ps, the flow's 5 ps and the 5 ps
  extraction gap) on every path that they slow, and swap each new cell down to the smallest hold
  cell of smaller area that keeps its ends at the target (``flow/hold_repair.tcl``). HB1xp67 is
  left out of the repair itself, because the router strung several of them on ends that one
  larger cell serves, and is reached by the swap. Setup repair never sees the hold cells.
- **Missed ends only.** A hook in ``tools/`` keeps the router's hold repair to the ends that miss
  the target.
- **Chain order.** After the clock tree and before any repair, ``flow/scan_reorder.tcl`` orders
  each chain inside each run of one clock domain by clock leaf, latest leaf first and nearest flop
  next inside a leaf. A chain keeps its flops, domains, lockup latches and first flop. It ends on
  the flop nearest its scan output that may end a chain, a run before a lockup latch ends on a
  flop that drives no port and is no synchronizer's first stage, a port flop keeps its place and
  is followed by the nearest flop, and a hop of more than 10 um out of a port flop gets a buffer
  beside the flop (two did). Hops within one leaf went from 5,422 to 14,678, hops into a later
  leaf from 5,178 to 421, and the sum of hop lengths from 51 mm to 82 mm. The new order is written
  to ``build/release_1_2/handoff/otu4_tx_scan_chains.csv`` for the tester.
- **Setup bar.** Release 1.2's setup repairs aim at 105 ps, since release 1.1 signed off at
  +105.1 ps and the goal is +100 ps.
- **ECO target.** The ECO stage repairs only the ends that miss and its own new wires took them
  from 15.0 to 14.3 ps once extracted in a trial, so it aims 2 ps higher.
- **Pins.** Pin placement follows the netlist, and the first sign-off of release 1.2 failed its
  frozen table on 139 moved pins. ``scripts/pin_table.py`` wrote ``release/pins_release_1_1.csv``
  from release 1.1's final DEF, and release 1.2's floorplan places the left and bottom edge pins
  from it; the notch pins are placed by the same script as before.

Trials
------

Each trial started from release 1.2's placement at 8 threads (counts are the cells named by the
hold repairs), in a scratch folder, and was judged
at the clock tree stage, or through routing and the ECO where the tree stage looked closed. The
placement of the trials had pins placed by the stock placer, so their figures differ a little
from the final build.

.. list-table:: Trials
   :header-rows: 1

   * - trial
     - change
     - hold cells after the tree
     - after routing
     - after the ECO
     - remark
   * - A
     - hold cells free, chains as stitched
     - 6,934 (7,293 ends short)
     - not run
     - not run
     - core_clk insertion 19 ps over release 1.0's at the same stage
   * - B
     - A and the chain order
     - 2,495 (2,177 ends short)
     - 5,252
     - not run
     - setup +48.7 ps at the tree, worst on ``scan_out[5]``
   * - C
     - B, the setup bar and the chain ends near the scan outputs
     - 2,499
     - 5,729
     - not run
     - the route stage strung about three HB1xp67 on each short end
   * - E
     - C, missed ends only and HB1xp67 out of the repair
     - 2,214
     - 2,910
     - 3,147
     - lane 3 spread 90 ps at SS: a lane flop's scan hop to a flop 110 um away
   * - R09
     - E, port flops followed by the nearest flop, release 1.1's pins
     - 1,142
     - 1,847
     - 2,204
     - the final build

Result against release 1.1
--------------------------

R09's figures come from the sign-off of release 1.2's layout (``--record`` on ``9a17baf``, whose
figures ``6c022d9`` records) and the own checks on
its parasitics; R08's from release 1.1's release run.

.. list-table:: Hold cells by cause, release 1.1 and release 1.2
   :header-rows: 1

   * - cause
     - R08 cells
     - R09 cells
     - R09 area um2
   * - scan SI, one leaf net
     - 4
     - 7
     - 0.4
   * - scan SI, leaf nets of one domain
     - 7,193
     - 152
     - 9.0
   * - scan SI, across domains
     - 2
     - 3
     - 0.2
   * - functional D
     - 3,471
     - 1,881
     - 120.2
   * - SRAM input
     - 325
     - 315
     - 20.6
   * - other
     - 238
     - 37
     - 3.0
   * - serving ends of two causes
     - 1,781
     - 11
     - 0.7
   * - all
     - 13,014 (1,026.8 um2)
     - 2,406
     - 154.2

By cell type, R09 has 1,942 HB1xp67, 48 HB2xp67, 107 HB3xp67, 129 HB4xp67, 120 BUFx2 and 60
BUFx4; the buffers are the few cells that setup repair added or resized under the hold repair's
names. Per stage, the tree stage left 1,151 cells, routing 2,087 and the ECO stage 2,406 (release
1.0: 7,304, 10,865 and 13,014). 2,081 of the 2,245 ends have one cell.

.. list-table:: Release 1.1 and release 1.2
   :header-rows: 1

   * - figure
     - R08 (release 1.1)
     - R09 (release 1.2)
     - bar
   * - hold cells, count and own power at the workload
     - 13,014, 0.823 mW
     - 2,406, 0.130 mW
     - half of release 1.1's (own check)
   * - standard-cell area (sign-off)
     - 10,326.2 um2
     - 9,448.3 um2
     - at most 9,812.8 um2 (goal)
   * - power at the workload (sign-off)
     - 106.448 mW
     - 105.600 mW
     - at most 106.448 mW (goal)
   * - setup slack, func and shift (SS)
     - +105.1, +659.3 ps
     - +149.2, +795.7 ps
     - at least +100 ps (goal)
   * - hold slack, func and shift (FF)
     - +14.5, +14.5 ps
     - +12.7, +12.7 ps
     - at least +10 ps (goal)
   * - core_clk insertion, SS late; FF
     - 312.8; 207.9 ps
     - 326.2; 212.0 ps
     - within 10 ps of release 1.1's
   * - axi_clk insertion, SS late; FF
     - 308.9; 184.8 ps
     - 311.6; 184.8 ps
     - within 10 ps of release 1.1's
   * - ser_clk insertion, SS late; FF
     - 212.3; 142.1 ps
     - 211.9; 138.6 ps
     - within 10 ps of release 1.1's
   * - skew core_clk, axi_clk, ser_clk (SS)
     - 40.2, 11.3, 18.2 ps
     - 42.8, 12.3, 21.0 ps
     - 80 ps
   * - worst per-lane spread (SS; FF)
     - 27.6; 13.8 ps
     - 28.5; 14.3 ps
     - 60 ps
   * - lane-to-lane fwd_clk spread (SS; FF)
     - 9.8; 11.1 ps
     - 2.9; 2.6 ps
     - 200 ps
   * - worst PHY setup and hold margin (SS)
     - 335.8, 403.7 ps
     - 339.9, 400.0 ps
     - 0 ps
   * - static IR drop, worst rail
     - 0.71%
     - 0.72%
     - 3%
   * - SLVT share
     - 1.38%
     - 1.62%
     - 25%
   * - utilization over the L (routed)
     - 60.4%
     - 58.4%
     -
   * - sum of scan hop lengths
     - 52 mm (release 1.0's placement)
     - 82 mm
     -

.. list-table:: Power by class at the workload, from each sign-off's power report (mW)
   :header-rows: 1

   * - class
     - R08
     - R09
   * - clock trees (cells driving clock nets, clock gates included)
     - 4.678
     - 4.466
   * - registers
     - 14.296
     - 14.254
   * - hold cells
     - 0.823
     - 0.130
   * - SRAMs (typical view)
     - 28.357
     - 28.360
   * - other logic
     - 6.294
     - 6.391
   * - sum of standard cells and SRAM views
     - 54.448
     - 53.600

The sign-off's total power adds the specification's assumed SRAM power and comes to 106.448 mW
(R08) and 105.600 mW (R09). Of release 1.2's hold cells, 2,090 were needed at func FF, 199 at
shift FF, 113 at shift SS and 4 at func SS; 506 serve ends that the estimate finds not short,
1,346 ends short by up to 10 ps and 115 by more than 40 ps (mostly SRAM inputs).

The insertion and skew figures come from ``scripts/clock_report.tcl`` and the lane figures from
``scripts/lane_table.tcl``, both on the sign-off's parasitics. The core_clk insertion at SS is
13.4 ps later than release 1.1's, against the review's bar of 10 ps (H5), so that bar is missed.
The tree is built anew on a new placement: its latest sink is a lane bank 0 word register, behind
a clock gate, where release 1.0's tree came out shorter on release 1.0's placement. Every limit of
the specification on the trees still holds, and the chip is timed again with release 1.2's views.

Sign-off
--------

``signoff run signoff/otu4_tx_1_2.toml --release --out build/signoff/otu4_tx_1_2_release`` on
``6c022d9``, in the working tree, on the layout that ``--record`` on ``9a17baf`` had recorded::

    signoff 1.6d: otu4_tx_1_2 (block, asap7); logs in /var/cache/otu4_tx_build/signoff/otu4_tx_1_2_release
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 94 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  placement    4 of 4 items passed, 131 s
    PASS  design       14 of 14 items passed, 231 s
    PASS  bench        16 of 16 items passed, 347 s
    PASS  coverage     3 of 3 items passed, 395 s
    PASS  grid         7 of 7 items passed, 415 s
    PASS  parasitics   3 of 3 items passed, 433 s
    PASS  electrical   13 of 13 items passed, 434 s
    PASS  corners      11 of 11 items passed, 448 s
    PASS  slack        48 of 48 items passed, 450 s
            note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  frozen       4 of 4 items passed, 454 s
    PASS  crossings    7 of 7 items passed, 472 s
    PASS  macros       11 of 11 items passed, 573 s
    PASS  equiv        6 of 6 items passed, 680 s
    PASS  lvs          7 of 7 items passed, 706 s
    PASS  routing      6 of 6 items passed, 1053 s
    PASS  gatesim      22 of 22 items passed, 1252 s
    PASS  rtl          6 of 6 items passed, 1256 s
    PASS  exceptions   3 of 3 items passed, 1279 s
    PASS  clocks       16 of 16 items passed, 1281 s
    PASS  constrained  19 of 19 items passed, 1281 s
    PASS  sdc          24 of 24 items passed, 1284 s
    PASS  power        4 of 4 items passed, 1507 s
    PASS  drc          3 of 3 items passed, 1685 s
            note: the deck ran on 116 of the die's 576 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1722 s
    PASS  ir           2 of 2 items passed, 1809 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS otu4_tx_1_2: 31 passed; not applicable: antenna, levels, faults

Goals: cell area 9,448.3 um2 (at most 9,812.8), power 105.60 mW (at most 106.448), hold
+12.3 ps (at least +10) and setup +149.2 ps (at least +100). Frozen: ports, pins, pin order and
outline show no change against release 1.1's final DEF. Equivalence with the patched copy's
synthesis (``equiv``) and with its RTL (``rtl``) passes on the final netlist.

Own checks, hand-off and worst paths
------------------------------------

On release 1.2's layout and the parasitics of the recording run: the own checks (four-state RTL and
netlist, scan shift through the 8 chains of the hand-off netlist traced against the tester's chain
table, SLVT share, utilization, clock trees and lane tables at SS and FF, PHY view, hand-off
constraints, the chain rules on the final layout, the hold-cell count against release 1.1, and
the 32 bad inputs of the self-test) passed 14 of 14; ``make handoff-check`` passed 3 of 3; ``make
path-report`` wrote the worst path of every class at SS and FF in both modes. Its first run
stopped on the shift report at FF, whose worst scan output path ended on the port ``scan_out[7]``,
which the script took for a pin; it names the port's wire now, and the four runs passed. The hold
cell check gave::

    HOLD CELLS PASS: 2406 hold cells, 154.2 um2, 0.1297 mW, within 0.5 of the baseline's 13014 cells and 0.8232 mW

The worst setup path at SS in the functional mode is a core_clk counter,
``u_axi_regs.row_drop_count[1]`` to ``row_drop_count[31]``, at +149.2 ps, as in the sign-off; the
worst crossing from axi_clk has +336.9 ps and the ODU4 inputs +261.9 ps. The hold figures of every class are in ``build/release_1_2/own_checks/timing``.

Failed sign-off runs
--------------------

The first full sign-off of release 1.2 (commit ``1cc4ee8``, stopped once these had failed) failed
two checks::

    FAIL  frozen       2 of 4 items passed, 640 s
            fail pins: 139 changes: axi_phase (was M5 123.984 0.0 124.008 0.084, is M5 107.856 0.0 107.88 0.084), ...
            fail pin_order: 123 changes: axi_phase (was bottom edge after s_axi_rdata[0], is bottom edge after s_axi_wdata[9]), ...
    FAIL  crossings    6 of 7 items passed, 792 s
            fail synchroniser/u_lane_fifo*.write_code*: ... stage 1 of 2 (u_lane_fifo2.gen_pointer_sync[3].u_write_pointer_sync.stage[0])
            must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7_2, ...

Pin placement follows the netlist, so the new implementation had moved the left and bottom edge
pins; release 1.2 now places them from release 1.1's pin table. The chain order had ended chain
7's ser_clk run on a write pointer synchronizer's first stage, whose output then also fed the
lockup latch; a run before a latch now ends on a flop that is neither a port flop nor a first
stage.

The second (commit ``730c557``, stopped once these had failed) failed equivalence and the
gate-level bench::

    FAIL  equiv        5 of 6 items passed, 1139 s
            fail registers: 4 of 15802 registers' next states differ from the synthesised netlist:
            u_fec_encoder.gen_rs[12].u_rs_encoder.parity_q[118], u_lane_bank1.write_data_q[10],
            u_lane_bank1.write_data_q[138], u_lane_bank3.pack[112]
    FAIL  gatesim      11 of 22 items passed, 1255 s
            fail final/test=workload,seed=1: ... ERROR rx: frame 0 row 1 column block 34:
            got c1631097c5d7fc7c66278d394a621b41, expected c1631087c5d7fc7c66278d394a621b41

Where a chain got a new last flop, the order script had moved the first cell on the way from the
old last flop to the scan output onto the new one. On chain 0 that cell was a repair buffer that
also drove functional logic of the old last flop (an inverter and an AO33 input), so the function
changed. Only the scan output's own port buffer now moves, and the buffers left without loads are
removed. The placed netlist, which CI proves equal to the RTL, comes before the chain order, so
only the sign-off's ``equiv``, ``rtl`` and ``gatesim`` checks see the final chains' wiring.

Clean builds
------------

A clean clone of ``07258c4`` (release 1.1 as released) ran ``make signoff THREADS=8`` with an empty
HOME: both releases were rebuilt, their final DEFs equal R07's (``94048b39...``) and R08's
(``6caf2083...``), both sign-offs gave ``SIGNOFF PASS``, and the own checks (12 of 12), hand-off
checks (3 of 3) and path report (4 of 4) passed, in 2 h 41 min with one release after the other.

A clean clone of ``f8a4be3``, whose layout scripts are those of R09, ran the new ``make signoff
THREADS=8``. Releases 1.0 and 1.2 were laid out side by side and release 1.1's ECO after, in 31
minutes; ``make release-defs`` found both released DEFs unchanged, and release 1.2's final DEF
equals R09's (``e5c7ec56...``). Its three sign-offs then ran side by side next to the recording
sign-off of R09, and the machine ran out of memory: the recording run was killed at 37 GB in use.
The clean run was stopped 14 minutes into its sign-offs, so no clean run of ``make signoff`` with
three releases has finished and its time is not known. The working tree's layouts of releases
1.0 and 1.1 were also rebuilt with the changed scripts and matched both hashes.

What failed or went unchecked
-----------------------------

- core_clk insertion at SS is 13.4 ps later than release 1.1's, over the review's 10 ps bar (H5).
  It stands in ``signoff/pending``. Nothing was tried on the tree itself.
- Hold in sign-off is +12.3 ps at worst (shift, TT), less than release 1.1's +14.5 ps: the ECO
  repairs only the ends that miss, so fewer ends keep spare slack. The goal of +10 ps holds.
- The chain order adds 31 mm of scan wire (51 to 82 mm of hop lengths). Hops from a port flop stay
  under 15 um, and two longer ones are buffered; lane spreads are within 28.5 ps.
- CI proves only the placed netlist, before the chain order, equal to the RTL. The final chains
  are covered by the sign-off's ``equiv``, ``rtl`` and ``gatesim`` checks and the own scan shift
  simulation, which caught the fault described above.
- The sign-off's shift mode times no scan hop behind a clock gate: scan_en opens the gates by case
  analysis, and the kit's gate then keeps only falling-edge arcs (found by the hold-cell count on
  release 1.1, where 5,998 of 6,196 scan ends had no shift timing). The scan inputs' hold checks
  carry no condition on the scan enable, so they are met in the functional mode.
- The slack before repair, the scene that needed each cell and the shortfall are estimates.
- The trials ran with pins from the stock pin placer, so their counts are not those of the final
  build.
- The DRC check draws a sample of the die's windows; R09's sample was clean, the rest was not
  checked.
- A first own-check run of release 1.2 counted the hold-cell entry as passed although its command
  was empty, because the entry was listed before its command was defined; and its self-test lost
  the parasitics when a sign-off run of the same name started over. Both were mended (an empty
  entry now fails) and the run above is the second, 14 of 14.
