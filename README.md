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

Routed layout of release 1.2 (run R09), standard cells coloured by unit: red ODU4 ingress, yellow row buffer,
orange frame sequencer and overhead insertion, green FEC and scrambler, magenta lane distributor,
cyan lane banks, pink lane FIFOs and transmitters, blue AXI registers. Logic cells that synthesis
named by number take the unit of the nearest register or SRAM that they feed. The ten SRAMs are
named, clock trees, reset synchronizers and scan lockup latches are left grey, and the hatched
notch at the top right belongs to the SerDes TX block (`make picture`).

## Targets and measured results

Every figure is from run R09 (`runs/09_release_1_2.rst`), the sign-off of release 1.2 on the
layout of commit `9a17baf` whose figures commit `6c022d9` records, at SS 0.63 V 100 C with 5% OCV
for setup and at FF for hold, on the parasitics that the sign-off extracts. `signoff run
signoff/otu4_tx_1_2.toml --release` on `6c022d9` gave `SIGNOFF PASS` (31 checks passed,
nothing pending), with its goals and frozen table; the own checks, `make handoff-check` and
`make path-report` passed on its layout. Release 1.2 is the release and hand-off.

| target | limit | measured | checked by |
|---|---|---|---|
| core_clk, ser_clk, axi_clk periods | 1.000, 1.431, 2.000 ns | met, setup slack +149.2 ps (func), +795.7 ps (shift) | sign-off `slack` |
| hold, every mode and corner | 0 ps, and the flow's 10 ps margin | +12.3 ps (shift, TT), +12.7 ps (FF, both modes) | sign-off `slack` |
| skew per domain | 80 ps | core 42.8, axi 12.3, ser 21.0 ps (SS) | `scripts/clock_report.tcl` |
| insertion delay | 350 ps core and ser, 420 ps axi | core 326.2, ser 211.9, axi 311.6 ps (SS, late) | `scripts/clock_report.tcl` |
| axi_clk leaves against core_clk leaves | 40 ps | 6.9 ps (SS) | `scripts/clock_report.tcl` |
| per-lane spread of 40 data bits and fwd_clk | 60 ps | 28.5 ps worst (SS), 14.3 ps (FF) | `scripts/lane_table.tcl` |
| lane-to-lane fwd_clk spread | 200 ps | 2.9 ps (SS), 2.6 ps (FF) | `scripts/lane_table.tcl` |
| PHY setup and hold at the pins | 300 and 250 ps | margins of 339.9 and 400.0 ps or more (SS) | `scripts/lane_table.tcl` |
| SLVT share of cells | 25% | 1.62% | `scripts/slvt_share.py` |
| static IR drop per rail | 3% | 0.72% (5.04 mV) | sign-off `ir` |
| sustained line rate | 111,800 Mb/s | 111,810 Mb/s | testbench workload run |
| outline | 56,454 um2 bounding box | 237.6 x 237.6 um L, 42,340 um2 | sign-off `goals` |
| starting utilization over the L | 54% | 54% at synthesis, 58.4% routed | `doc/floorplan.rst`, `scripts/utilization.py` |
| cells | about 50,000 as placed | 50,397 as placed | `scripts/cell_count.py` (`make place`) |
| DRC, LVS, routing | no violation | 0 | sign-off `drc`, `lvs`, `routing` |
| coverage, lines and branches | 90% | 99.9%, 99.2% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 93.3%, 90.0% | sign-off `mutants` |
| release 1.2 goals: cell area, power | at most 9,812.8 um2, 106.448 mW | 9,448.3 um2, 105.6 mW | sign-off `goals` |
| hold cells against release 1.1's 13,014 and 0.823 mW | at most half | 2,406, 0.130 mW | `scripts/hold_cells.py` (own check) |
| frozen against release 1.1: ports, pins, pin order, outline | no change | none | sign-off `frozen` |

The per-lane table for the PHY owner is `doc/lane_table.rst`, and the integrator's guide is
`doc/integration.rst`.

## Release 1.2

Release 1.2 is a new layout of release 1.1's function, built to take back the area of hold
repair. It lays out the same patched copy and synthesis as release 1.1, with no RTL or bench
change, at release 1.1's outline, ports, pins, pin order and PHY views (`make release-1.2`,
`build/release_1_2/`). Release 1.1 met hold at FF with 13,014 hold buffers (1,026.8 um2, 0.82 mW);
release 1.2 meets it with 2,406 hold cells (154.2 um2, 0.13 mW at the workload). The causes and
the fixes are in `runs/09_release_1_2.rst`:

- The chains are ordered again once the clock tree is built, inside each clock domain by clock
  leaf, so that a shift hop stays within one leaf net or goes from a later leaf to an earlier one.
  Hops into a later leaf drew 55% of release 1.1's hold buffers.
- Hold repair may use the kit's hold cells HB2xp67 to HB4xp67 and swaps each new cell down to the
  smallest one that still meets the target, HB1xp67 included. It keeps 110 ps of setup margin
  on every path it slows, and setup repair never sees the hold cells.
- The router's hold repair is kept to the ends that miss its target. On release 1.0's routed
  database it had given 2,149 buffers to 46 ends below the target (`tools/README.rst`).
- The chain table for the tester is `build/release_1_2/handoff/otu4_tx_scan_chains.csv`, and the
  own scan check traces it in the hand-off netlist.

These changes sit behind the release setting `PNR_RELEASE`, whose default builds releases 1.0
and 1.1 exactly as released, and `make signoff` checks both final DEFs against R07's and R08's.
Release 1.2's sign-off configuration is `signoff/otu4_tx_1_2.toml`, with the locked limits, a
frozen table against release 1.1's layout (ports, pins, pin order, outline) and goals set from
the hold-cell count: cell area at most 9,812.8 um2, power at most 106.448 mW, hold at least 10 ps
and setup at least 100 ps. The own `hold cells` check holds the count and the hold cells' power
at half of release 1.1's.

The release commit is `6c022d9`, and `signoff run signoff/otu4_tx_1_2.toml --release` on it gave
`SIGNOFF PASS` (run R09). Later commits change only documents, report scripts and the pending
list.

To build and sign off each release:

- Release 1.2: `make release-1.2` builds the patched copy's synthesis if needed and release 1.2's
  layout, views, picture and chain table in `build/release_1_2/`, and `make signoff-1.2` signs it
  off and runs the own checks, hand-off checks and path report on its layout.
- Release 1.1: `make eco1` builds release 1.0's layout if needed, the patched copy, its synthesis,
  the ECO and the views in `build/eco1/handoff/`, and `make signoff-1.1` signs it off and runs the
  own checks, hand-off checks and path report on its layout. Its release run is R08 on commit
  `03641be` (final DEF sha256 `6caf2083...`).
- Release 1.0: `make handoff` builds it from the frozen RTL into `build/handoff/`, and `make
  signoff-1.0` signs it off with `signoff/otu4_tx.toml`. Its release run is R07 on commit
  `e41568d` (final DEF sha256 `94048b39...`).
- `make signoff` does all three: releases 1.0 and 1.2 laid out side by side, release 1.1's ECO,
  both released DEFs compared, the three sign-offs side by side, and the checks on release 1.2.

Open, missed or estimated, as the run records say:

- core_clk insertion at SS is 326.2 ps, 13.4 ps later than release 1.1's 312.8 ps, against the
  bar of 10 ps that the plan's review set for release 1.2 (H5); the specification's 350 ps holds.
  The tree is built anew on a new placement, and its latest sink is behind a lane bank's clock
  gate. axi_clk (+2.7 ps) and ser_clk (-0.4 ps) are within the bar. It stands in `signoff/pending`.
- Hold in sign-off is +12.3 ps (shift, TT) and +12.7 ps at FF, against release 1.1's +14.5 ps; the
  10 ps margin and the goal hold, with less room than before.
- The last clean `make signoff` that ran to its end is of commit `07258c4` (release 1.1 as
  released): 2 h 41 min, both releases `SIGNOFF PASS`, both final DEFs equal to R07's and R08's,
  own checks, hand-off checks and path report passing. A clean `make signoff` of the three
  releases (commit `f8a4be3`, the same layout scripts as the release) rebuilt all three layouts in
  31 minutes with release 1.0's and 1.1's DEFs equal to the released ones and release 1.2's equal
  to R09's (`e5c7ec56...`), but its three sign-offs were stopped after 14 minutes: beside a fourth
  sign-off of R09 the machine ran out of memory. No clean run of the three sign-offs side by side
  has finished, so its time is not known.
- The sign-off's shift mode times no hop behind a clock gate, because scan_en opens the gates by
  case analysis and the kit's gate keeps only falling-edge arcs; the scan inputs' hold checks are
  met in the functional mode, where they carry no condition on the scan enable. The scan shift
  simulation runs every chain of the final netlist.
- The FEC order of release 1.1 rests on the layering of ITU-T G.709: the OTU4 frame with its FEC
  is complete before the multilane adaptation of Annex C writes the LLM over FAS byte 5, so the
  sink restores OA2 before it decodes. Annex C was not available here, and the premise stays open
  until it is read. If Annex C puts the LLM in before the FEC, release 1.0's order was right.
- The ECO's bench covers ODU-AIS and FAS-error frames at LLM 0 and at other LLM values, not at 40
  or 239, which come only once every 240 frames. No mutant fell on the ECO's new gates.
- Timing through the SRAMs and their power rest on the kit's typical-only abstract views, derated
  by 10%, and on the specification's assumed 6 and 5 mW per macro, so those figures are estimates.
- The sign-off DRC draws a fifth of the die's 576 windows a run; each release's runs drew their
  own sample, all clean. The other windows were not checked.
- The timing views agree with the block within 5% of the delays that each figure is built from;
  for release 1.0, 142 of the 801 input setup and hold figures differed by more than 5% of their
  own value, by at most 12 ps.
- IR drop is fed over the block's own M9 pins with ideal supplies; the chip's bump plan is not
  known here.
- Eight scan chains hold about 1,970 flops each, against the plan's estimate of 1,600, because the
  design has 15,800 flops (review finding L4). Scan capture is timed by no mode.
- Two surviving mutants are equivalent and two change nothing a port can show
  (`doc/design_review.rst`).

## Release 1.1

Release 1.1 is functional ECO 1 on release 1.0's final layout. FEC encoder 5 computes the parity of
codeword 5 of row 0 with OA2 (`28`) in FAS byte 5, while the byte is still sent as the LLM, as if
the LLM were written in after the FEC. Release 1.0 computed that parity over the LLM, so a far end
that puts OA2 back before decoding corrected one symbol in every frame whose LLM is not 40. Only
those 16 parity bytes change at the ports (`doc/interface.rst`). The RTL and test changes are the
patches in `eco/eco1/`, which make applies to a copy, and `flow/eco1.tcl` adds 12 cells in a fill
window of release 1.0's final database, with no placed cell moved and 30 nets rerouted.

The release commit is `03641be`. `signoff run signoff/otu4_tx_eco1.toml --release` on it gave
`SIGNOFF PASS` (31 checks passed, nothing pending), with the frozen table against release
1.0's layout and the ECO's goals passing. The own checks, `make handoff-check` and `make
path-report` passed on the ECO's layout. The ECO's own path now limits setup: +105.1 ps against
R07's +150.5 ps. Release 1.1 holds hold at FF with 13,014 hold buffers.

## Release 1.0

The release commit of release 1.0 is `e41568d`, signed off in run R07 (`runs/07_release.rst`):
`SIGNOFF PASS` with 30 checks and nothing pending, setup +150.5 ps, hold +14.5 ps, IR drop 0.71%.
The RTL is frozen at commit `259f71f` with `LANE_FIFO_DEPTH` = 8, and release 1.0's RTL, flow
scripts and constraints build it unchanged since: release 1.2's changes sit behind the release
setting, and release 1.0's rebuilt final DEF still equals R07's.

`make handoff` builds the views that chip integration receives (`make eco1` for release 1.1,
`make release-1.2` for release 1.2): the GDS, the LEF abstract, the netlist, the SPEF, timing views
at SS, TT and FF, self-contained constraints for each mode and corner, and the PHY black-box
views, which are also kept in `views/` and are the same for all three releases. `doc/integration.rst` says how each view is made and what it
serves.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks, the
`lock`, `design` and `bench` checks of release 1.1's patched copy, and then release 1.2's
synthesis (the patched copy) and placement on the L floorplan with the count of cells as placed,
equivalence of the placed netlist with the patched RTL, the sign-off command's early checks on the
placed design, and the floorplan and scan check. Release 1.0's placement is checked by its rebuild
in `make signoff`. Its last line counts the steps that passed and failed.

| target | what it builds or checks |
|---|---|
| `make synth` | synthesized netlist, `build/syn/` |
| `make place` | floorplan, scan, placement and the cell count, `build/pnr/2_place.*` |
| `make layout` | clock trees, routing, ECO, final database and GDS, `build/pnr/` |
| `make handoff` | the layout and every hand-off view, `build/handoff/` |
| `make eco1` | release 1.1: the patched copy, its synthesis, the ECO on release 1.0's final database and every hand-off view, `build/eco1/` |
| `make release-1.2` | release 1.2: a new layout of the patched copy, every hand-off view and the scan chain table, `build/release_1_2/` |
| `make signoff` | releases 1.0 and 1.2 laid out side by side, release 1.1's ECO, the released DEFs of 1.0 and 1.1 compared (`make release-defs`), the three releases signed off side by side, then the own checks, `make handoff-check` and `make path-report` on release 1.2 |
| `make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2` | one release's sign-off and checks |
| `make hold-cells` | the hold-cell count of release 1.2 against release 1.1's, at half of its count and power (`scripts/hold_cells.py`) |
| `make eco1-bench-on-1.0` | the ECO's bench on release 1.0's RTL, which must fail |
| `make handoff-check` | the hand-off views read back against the layout and the kit |
| `make path-report` | the worst path of each class at SS and FF in both modes, for the run records |
| `make picture` | the picture above, `build/pnr/units.png` |

Every stage is redone only when the content of its inputs changes, and each reads only its input
database and committed files, so a clean build and a rebuilt one give the same layout. `build/`
holds every result and is never committed.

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
| `tb/`, `tests/` | the testbench, unit tests, own checks' tests and their cases |
| `model/` | the Python reference model |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, finishing and hand-off scripts |
| `scripts/` | the project's own checks and reports, and the PHY view generator |
| `signoff/` | the sign-off configurations of the three releases, their shared settings, the locked limits, release 1.1's hold-cell count and the pending list |
| `eco/` | functional ECO 1: its RTL and test patches and its make rules |
| `release/` | release 1.2's make rules, release 1.1's pin table and the released DEFs' hashes |
| `views/` | the PHY black-box views, generated from the final layout |
| `doc/` | specification, interface, floorplan, integration guide, review table, PHY view, lane table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
