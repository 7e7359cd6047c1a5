# otu4_tx: 100G OTU4 multilane transmit framer

`otu4_tx` is one 100G port slice of a transport framer chip, delivered as a hard block in ASAP7.
It takes an ODU4 stream of 16 bytes per cycle at a 1.0 GHz core clock, builds OTU4 frames with
FAS, MFAS, section monitoring, sixteen byte-interleaved RS(255,239) encoders and frame-synchronous
scrambling, and sends them as OTL4.4: twenty logical lanes bit-multiplexed 5:1 onto four physical
lanes of 40 bits at 698.8 MHz, each with a forwarded clock. An AXI4-Lite slave on a divided clock
holds the TTI, the lane map, enables, error insertion and frame counters. The block is flat, about
50,000 cells and ten SRAMs on an L-shaped outline whose top-right quarter belongs to the SerDes
quad.

![Routed layout of run R09 by unit](doc/layout.png)

Routed layout of releases 1.2 and 1.3, which share it (run R09), and under release 1.4's spare
cells and release 1.6's metal revision (their pictures are `runs/11_release_1_4.png` and
`runs/13_release_1_6.png`), standard cells coloured by unit:
red ODU4 ingress, yellow row buffer, orange frame sequencer and overhead insertion, green FEC and
scrambler, magenta lane distributor, cyan lane banks, pink lane FIFOs and transmitters, blue AXI
registers. Logic cells that synthesis named by number take the unit of the nearest register or SRAM
that they feed. The ten SRAMs are named, clock trees, reset synchronizers and scan lockup latches
are left grey, and the hatched notch at the top right belongs to the SerDes TX block (`make
picture`).

## Targets and measured results

Every figure is from run R13 (`runs/13_release_1_6.rst`), the sign-off of release 1.6 on commit
`5268606`, at SS 0.63 V 100 C with 5% OCV for setup and at FF for hold, on the parasitics that
the sign-off extracts, unless the row names another target. `signoff run
signoff/otu4_tx_1_6.toml --release` in the working build gave `SIGNOFF PASS` (31 checks passed and
nothing pending), with its goals and frozen table; the own checks, `make handoff-check` and `make
path-report` passed on its layout. Release 1.6 is the release: release 1.4's base layers with a
metal revision on seven masks, which supersedes release 1.5's (see `doc/releases.rst`). Release
1.4 stays the hand-off of the chip's base layers, so the placement, outline, pins and cells are
release 1.4's, and release 1.3's shift and capture constraints apply.

| target | limit | measured | checked by |
|---|---|---|---|
| core_clk, ser_clk, axi_clk periods | 1.000, 1.431, 2.000 ns | met, setup slack +150.1 ps (func, SS), +795.7 ps (shift, SS) | sign-off `slack` |
| hold, every mode and corner | 0 ps, and the flow's 10 ps margin | +12.4 ps (shift, SS), +12.5 ps (shift, TT), +12.8 ps (FF, both modes) | sign-off `slack` |
| scan ends timed in shift: chain members, lockup latches, clock gates | every one, at SS and FF | all 15,783 chain members, 3 lockup latches and 57 clock gates, at SS and FF | `scripts/scan_timing.py` (own check) |
| skew per domain | 80 ps | core 42.8, axi 12.3, ser 21.0 ps (SS) | `scripts/clock_report.tcl` |
| insertion delay | 350 ps core and ser, 420 ps axi | core 326.3, ser 211.9, axi 311.7 ps (SS, late) | `scripts/clock_report.tcl` |
| axi_clk leaves against core_clk leaves | 40 ps | 7.0 ps (SS) | `scripts/clock_report.tcl` |
| per-lane spread of 40 data bits and fwd_clk | 60 ps | 28.5 ps worst (SS), 14.3 ps (FF) | `scripts/lane_table.tcl` |
| lane-to-lane fwd_clk spread | 200 ps | 2.9 ps (SS), 2.6 ps (FF) | `scripts/lane_table.tcl` |
| PHY setup and hold at the pins | 300 and 250 ps | margins of 339.9 and 400.0 ps or more (SS) | `scripts/lane_table.tcl` |
| SLVT share of cells | 25% | 1.58% | `scripts/slvt_share.py` |
| static IR drop per rail | 3% | 0.72% (5.04 mV) | sign-off `ir` |
| sustained line rate | 111,800 Mb/s | 111,810 Mb/s | testbench workload run |
| outline | 56,454 um2 bounding box | 237.6 x 237.6 um L, 42,340 um2 | sign-off `goals` |
| starting utilization over the L | 54% | 54% at synthesis, 58.6% routed with the spares | `doc/floorplan.rst`, `scripts/utilization.py` |
| cells | about 50,000 as placed | 50,397 as placed (release 1.2's placement), 1,150 spares added in release 1.4, 33 of them used in release 1.6 | `scripts/cell_count.py` (`make place`), `scripts/spare_cells.py` |
| DRC, LVS, routing | no violation | 0 | sign-off `drc` (a sample of windows, see below), `lvs`, `routing` |
| coverage, lines and branches | 90% | 99.9%, 99.2% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 93.3%, 90.0% | sign-off `mutants` |
| release 1.6 goals: cell area, power | at most 9,548.3 um2, 105.8 mW | 9,548.2 um2, 105.705 mW | sign-off `goals` |
| release 1.6 goals: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (68 nets rerouted) | sign-off `frozen`, `goals` |
| frozen against release 1.4's final DEF: ports, pins, pin order, outline, base layers, clock tree, and V4 to M9 held | no change | none | sign-off `frozen` |
| wiring at V4 and above against release 1.4's DEF | equal | every shape equal (150,727 shapes of 8,892 nets, and the special nets) | `scripts/eco2_wires.py upper` (own check) |
| wires against release 1.4's | only the changed nets change | the 68 nets that the stage lists, and no other of the 58,949 | `scripts/spare_routes.py` (own check) |
| masks against release 1.4's GDS | at most M1 to M4 and V1 to V3, base layers equal | every base layer equal; M1, V1, M2, V2, M3, V3 and M4 changed (seven masks) | `scripts/mask_list.py` (own check) |
| spare cells: used ones as their table rows, free ones tied, ties | 16 loads per tie | 33 used as their rows give, 1,117 free with every input tied and output open | `scripts/spare_cells.py` (own check) |
| functional insertion and skew against release 1.4's | within 2 ps | +0.1 ps at most | `scripts/release_compare.py` (own check) |
| lane spread against release 1.4's | within 1 ps | 0.0 ps | `scripts/release_compare.py` (own check) |
| hold cells against release 1.1's 13,014 and 0.823 mW | at most half | 2,406 hold cells, 0.130 mW | `scripts/hold_cells.py` (own check) |

The per-lane table for the PHY owner is `doc/lane_table.rst`, and the integrator's guide is
`doc/integration.rst`.

## Building and testing

The test command, which CI runs, is:

    make test

It checks the README and the documents for unfilled template fields (`tests/doc_fields.sh`), and
runs the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks, the `lock`,
`design` and `bench` checks of release 1.1's and ECO 2's patched copies, and then release
1.2's synthesis (ECO 1's patched copy) and placement on the L floorplan with the count of
cells as placed, which releases 1.3 to 1.6 keep, equivalence of the placed netlist with that RTL,
the sign-off command's early checks on the placed design with release 1.6's configuration, and
the floorplan and scan check. Release 1.0's placement is checked by its rebuild in `make signoff`.
Its last line counts the steps that passed and failed.

| target | what it builds or checks |
|---|---|
| `make synth` | synthesized netlist, `build/syn/` |
| `make place` | floorplan, scan, placement and the cell count, `build/pnr/2_place.*` |
| `make layout` | clock trees, routing, ECO, final database and GDS, `build/pnr/` |
| `make handoff` | the layout and every hand-off view, `build/handoff/` |
| `make eco1` | release 1.1: the patched copy, its synthesis, the ECO on release 1.0's final database and every hand-off view, `build/eco1/` |
| `make release-1.2` | release 1.2: a new layout of the patched copy, every hand-off view and the scan chain table, `build/release_1_2/` |
| `make release-1.3` | release 1.3: release 1.2's layout timed with the new shift constraints and written unchanged, every hand-off view and the scan chain table, `build/release_1_3/` |
| `make release-1.4` | release 1.4: release 1.3's layout with spare cells in its fill, every hand-off view, the scan chain table and the spare table, `build/release_1_4/` |
| `make release-1.5` | release 1.5: release 1.4's layout with ECO 2 made from its spares in metal and vias on 13 masks, superseded by release 1.6, `build/release_1_5/` |
| `make release-1.6` | release 1.6: ECO 2 made again from release 1.4's spares with V4 and every layer above it held, every hand-off view, the scan chain table, the spare table with the used spares and the mask list, `build/release_1_6/` |
| `make signoff` | every release rebuilt, the final DEFs of releases 1.0 to 1.6 compared with the released ones (`make release-defs`), release 1.6 signed off, then its own checks, `make handoff-check` and `make path-report` |
| `make signoff-all` | `make signoff`, then releases 1.0 to 1.5 signed off as many at a time as the memory holds, the checks of releases 1.3, 1.4 and 1.5 and `make scan-timing-on-1.2` |
| `make signoff-1.0` to `make signoff-1.6` | one release's sign-off and checks |
| `make eco2-drc-1.6`, `make eco2-windows-1.6` | further DRC seeds of release 1.6, and the windows that its changed nets and used spares touch with the run that drew each (`make eco2-drc` and `make eco2-windows` for release 1.5) |
| `make eco2-test`, `make eco2-bench-on-1.4`, `make eco2-faults` | ECO 2's bench on its patched copy, on release 1.4's RTL (which must fail), and on three faults of its reviews planted in the RTL (each must fail) |
| `make spare-drc`, `make spare-windows` | further DRC seeds of release 1.4, and the windows that its spares touch with the run that drew each |
| `make scan-timing` | the count of scan ends that release 1.3's shift mode times, at SS and FF (`scripts/scan_timing.py`) |
| `make scan-timing-on-1.2` | the same count on release 1.2's shift constraints, which must fail |
| `make hold-cells` | the hold-cell count of release 1.2 (and 1.3) against release 1.1's, at half of its count and power (`scripts/hold_cells.py`) |
| `make eco1-bench-on-1.0` | the ECO's bench on release 1.0's RTL, which must fail |
| `make handoff-check` | the hand-off views read back against the layout and the kit |
| `make path-report` | the worst path of each class at SS and FF in both modes, for the run records |
| `make picture` | the picture above, `build/pnr/units.png` |

Every stage is redone only when the content of its inputs changes, and each reads only its input
database and committed files, so a clean build and a rebuilt one give the same layout. `build/`
holds every result and is never committed.

## Building and signing off a release

Release 1.6 is built with `make release-1.6`, which builds release 1.4 if needed, runs the
metal-only stage below V4 (a plan session, the cut, a route session on M2 to M4 with every other
net held, the splice and the stage's checks and timing) and writes the final database and every
hand-off view, with the mask list, in `build/release_1_6/`. `make signoff-1.6` signs it off and
runs the own checks, hand-off checks and path report on its layout. `make eco2-drc-1.6` runs
further DRC seeds and `make eco2-windows-1.6` lists the windows that the changed nets and used
spares touch with the run that drew each. `make eco2-test`, `make eco2-bench-on-1.4` and `make
eco2-faults` run ECO 2's bench on its patched copy, on release 1.4's RTL and on the three planted
faults. Its release run is R13 on commit `5268606` (final DEF sha256 `6259a24d...`).

Each release's build target writes the views that chip integration receives: the GDS, the LEF
abstract, the netlist, the SPEF, timing views at SS, TT and FF, self-contained constraints for each
mode and corner, and the PHY black-box views, which are also kept in `views/` and are the same for
every release. Release 1.4's views add the spare table. `doc/integration.rst` says how each view
is made and what it serves.

The earlier releases are built and signed off as `doc/releases.rst` describes:

- Release 1.5, superseded by release 1.6 as the metal revision: `make release-1.5` and `make
  signoff-1.5` (run R12, commit `81e8f56`).
- Release 1.4: `make release-1.4` and `make signoff-1.4` (run R11, commit `ab855ee`).
- Release 1.3: `make release-1.3` and `make signoff-1.3` (run R10, commit `cad1edd`).
- Release 1.2: `make release-1.2` and `make signoff-1.2` (run R09, commit `6c022d9`).
- Release 1.1: `make eco1` and `make signoff-1.1` (run R08, commit `03641be`).
- Release 1.0: `make handoff` and `make signoff-1.0` (run R07, commit `e41568d`).

`make signoff` rebuilds every release from a clean checkout (releases 1.0 and 1.2 laid out side by
side, release 1.1's ECO, release 1.3's stage, release 1.4's, release 1.5's and release 1.6's),
compares the final DEFs of releases 1.0 to 1.6 with the released ones (`make release-defs`), and
signs off the current release, 1.6, with its own checks, `make handoff-check` and `make
path-report`.

`make signoff-all` does the same and then signs off releases 1.0 to 1.5 too, as many at a time as
the free memory holds at 29 GB each (one at a time on a machine of 48 GB), with the checks of
releases 1.3, 1.4 and 1.5 and `make scan-timing-on-1.2`. Signing off seven releases in turn takes
about five hours.

## Open items

These items are open, missed or estimated, as the run records say:

- The last clean `make signoff SIGNOFF_FLAGS=--release` recorded here is of `f3a4a88`, with
  release 1.5 as the release (fresh clone, empty HOME, 8 threads): exit status 0 after 121 min,
  six final DEFs equal to the released ones, peak memory 26.6 GB in the sign-off's process tree.
  A clean run of a later commit is recorded in its closing note, not here, since the README is part
  of the commit that it checks.
- The sign-off's DRC draws a sample of the die's windows in each run. Release 1.6's changed nets
  and used spares touch 37 windows; run R13 and six further seeds drew 33 of them, all clean, and
  four (4,8, 5,6, 5,7 and 12,1, rerouted wires only) were drawn by no run and are unchecked
  (`runs/13_release_1_6.rst`, `signoff/pending`).
- Release 1.6 changes seven masks, M1 to M4 and V1 to V3. M4 and V3 could not be held as well:
  the cut pieces of the eight D nets that ran above M4 start on M4 at their VIA45 landings, and
  nets routed again on M4 and below had M4 and V3 shapes. A cut at V3 with new pieces on M3 and
  below was not tried.
- The route session reads a layout written as DEF, and there the router counts 332 violations
  between held port metal and the L's notch, which it takes for an obstruction ("no wire mends
  them"); none is on a new piece. The router's own check of the spliced layout in release 1.4's
  database finds 0 violations, and so does the sign-off's `routing` check.
- The plan's premise that `_040858_` runs on M6 and M7 did not hold: in release 1.4's DEF it lies
  on M2 and M3 only, so it was cleared and routed again as a net on M4 and below.
- No net of the netlist gives release 1.6's whole ID select: two nets give ten of its thirteen
  terms, and three spare gates add ARADDR[5] and the AXI release.
- The sign-off's DRC draws a sample of the die's windows in each run. Release 1.5's rewired nets
  and used spares touch 40 windows; run R12 and six further seeds drew 33 of them, all clean, and
  seven (4,8 and 5,3 to 5,8) were drawn by no run and are unchecked (`runs/12_release_1_5.rst`,
  `signoff/pending`). Release 1.5 is superseded and its masks are not to be made.
- ECO 2's bench places FAS errors at LLM 0, in frames 5 and 6 with FEC_EN 0, and in ODU-AIS
  frames at LLM 9, 40 and 239, each decoded at the far end with OA2 put back in byte 5. That also
  closes ECO 1's gap at LLM 40 and 239 for ODU-AIS and FAS-error frames, but at those two LLMs
  each frame is both, so no plain FAS-error frame and no plain ODU-AIS frame is checked there.
- The sign-off's DRC draws a sample of the die's windows in each run. The spares, their tie nets
  and the spare flops' leaves touch 162 windows; the record run and six further seeds drew 150 of
  them, all clean, and 12 were drawn by no run and are unchecked (they are listed with their
  spares in `runs/11_release_1_4.rst` and `signoff/pending`).
- 17 tiles of the L have too little fill clear of M1 and M2 wires for a cluster, mostly beside the
  SRAMs' pin channels and in the lower right arm's lane banks, so some cells there are up to about
  30 um from a cluster, not the plan's 15 um. Six tiles with a cluster have no spare flop, and
  every spare flop is on a core_clk leaf: no axi_clk or ser_clk leaf qualified in its tiles.
- Shift hold at SS at the AXI inputs fell by 0.6 ps in release 1.4 (+13.2 to +12.6 ps): the
  input budget follows the earliest register clock, which sits on a leaf that gained a spare flop.
  Release 1.5 reads +13.3 ps there; release 1.6's worst shift hold at SS is +12.4 ps.
- The sign-off's frozen check of release 1.3 still refuses release 1.2's DEF as its start and
  cannot read release 1.2's database (sign-off 1.6d), so release 1.3's layout kinds rest on `make
  release-defs` (`signoff/pending`, `release_1_3_frozen_layout`).
- core_clk insertion at SS is 326.2 ps in releases 1.2 and 1.3 (326.3 ps in 1.4 and 1.5), 13.4 ps later than release 1.1's
  312.8 ps, against the bar of 10 ps that the plan's review set for release 1.2 (H5); the
  specification's 350 ps holds. The tree was built anew on release 1.2's placement, and its
  latest sink is behind a lane bank's clock gate. It stands in `signoff/pending`.
- Hold in sign-off is +12.4 ps (shift, TT) and +12.8 ps at FF in releases 1.4 and 1.5, and +12.4
  ps (shift, SS) and +12.8 ps at FF in release 1.6 (+12.3 and +12.7 ps in releases 1.2 and 1.3),
  against release 1.1's +14.5 ps; the 10 ps margin and the goal hold, with less room than before.
- scan_clk reaches axi_clk's leaves 92 ps after core_clk's at SS (17 ps at FF), because the AXI
  clock multiplexer's scan input is reached over more buffers than core_clk's. The 5 core-to-axi
  ends keep +17.3 ps of hold at SS, and the chain crossings pass through lockup latches.
- The FEC order of release 1.1 follows ITU-T G.709, Annex C, "Adaptation of OTU3 and OTU4 over
  multichannel parallel interfaces", which has the sink align the lanes before error correction
  and restore OA2 in FAS byte 5 when it maps them back into the OTU4 frame (specification, FEC).
  Annex C was read as reprinted in the ITU publication "5G Basics: Core Network Aspects" (2017),
  not in the current edition of the Recommendation.
- ECO 1's own bench covers ODU-AIS and FAS-error frames at LLM 0 and at other LLM values, and
  ECO 2's bench adds them at 40 and 239 (see above). No mutant fell on either ECO's new gates.
- Timing through the SRAMs and their power rest on the kit's typical-only abstract views, derated
  by 10%, and on the specification's assumed 6 and 5 mW per macro, so those figures are estimates.
- The sign-off DRC draws a fifth of the die's 576 windows a run; each release's runs drew their
  own sample, all clean. The other windows were not checked. Release 1.1's ECO touches 7
  windows, of which run R08's sample drew 4; a further run with `--seed 3` on release 1.1 drew
  the other 3, clean. Release 1.3 adds no cell, so it has no ECO window.
- The timing views agree with the block within 5% of the delays that each figure is built from;
  for release 1.0, 142 of the 801 input setup and hold figures differed by more than 5% of their
  own value, by at most 12 ps.
- IR drop is fed over the block's own M9 pins with ideal supplies; the chip's bump plan is not
  known here.
- Eight scan chains hold about 1,970 flops each, against the plan's estimate of 1,600, because the
  design has 15,800 flops (review finding L4).
- CI's equivalence covers the placed netlist, before the chains are ordered again after the clock
  tree; the final chains are covered by the sign-off's `equiv`, `rtl` and `gatesim` checks.
- Two surviving mutants are equivalent and two change nothing a port can show
  (`doc/design_review.rst`).

## What you need

- The sign-off command `signoff`, which judges the block. Only its `SIGNOFF PASS` counts as
  signed off.
- The synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, which also
  says which tool runs each step.
- OpenROAD and OpenSTA (pictures, hand-off constraints, own timing checks), KLayout with its Python
  module (GDS merge, hand-off checks), Verilator (testbench), Python 3, and the ASAP7 platform of
  OpenROAD-flow-scripts under `$FLOW_HOME`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the testbench, unit tests, own checks' tests and their cases, the check for unfilled document fields, and the faults planted in ECO 2's RTL (`tests/faults/`) |
| `model/` | the Python reference model |
| `constraints/` | SDC for the functional mode, the shift mode of releases 1.0 to 1.2 and the shift and capture mode of releases 1.3 to 1.6 |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, spare cells, the metal-only stages (release 1.6 in three sessions), finishing and hand-off scripts |
| `scripts/` | the project's own checks and reports, the metal-fix plan and wiring scripts, and the PHY view generator |
| `signoff/` | the sign-off configurations of the seven releases, their shared settings, the modes of releases 1.0 to 1.2, the locked limits, release 1.1's hold-cell count and the pending list |
| `eco/` | functional ECO 1 and ECO 2: their RTL and test patches and their make rules |
| `release/` | the make rules of releases 1.2 to 1.6, release 1.1's pin table, the clock and lane figures of releases 1.3 and 1.4 and the released DEFs' hashes |
| `views/` | the PHY black-box views, generated from the final layout |
| `doc/` | specification, interface, floorplan, integration guide, review table, PHY view, lane table, releases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
