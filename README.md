# otu4_tx: 100G OTU4 multilane transmit framer

`otu4_tx` is one 100G port slice of a transport framer chip, delivered as a hard block in ASAP7.
It takes an ODU4 stream of 16 bytes per cycle at a 1.0 GHz core clock, builds OTU4 frames with
FAS, MFAS, section monitoring, sixteen byte-interleaved RS(255,239) encoders and frame-synchronous
scrambling, and sends them as OTL4.4: twenty logical lanes bit-multiplexed 5:1 onto four physical
lanes of 40 bits at 698.8 MHz, each with a forwarded clock. An AXI4-Lite slave on a divided clock
holds the TTI, the lane map, enables, error insertion and frame counters. The block is flat, about
50,000 cells and ten SRAMs on an L-shaped outline whose top-right quarter belongs to the SerDes
quad.

![Routed layout of release 2.0 by unit, run R14](doc/layout.png)

Routed layout of release 2.0 (run R14), standard cells coloured by unit: red ODU4 ingress, yellow
row buffer, orange frame sequencer and overhead insertion, green FEC and scrambler, magenta lane
distributor, cyan lane banks, pink lane FIFOs and transmitters, blue AXI registers. Logic cells
that synthesis named by number take the unit of the nearest register or SRAM that they feed. The
ten SRAMs are named, clock trees, reset synchronizers and scan lockup latches are left grey, and
the hatched notch at the top right belongs to the SerDes TX block (`make picture`).

## Targets and measured results

Every figure is from run R14 (`runs/14_release_2_0.rst`), the sign-off of release 2.0 on commit
`253591c`, at SS 0.63 V 100 C with 5% OCV for setup and at FF for hold, on the parasitics that
the sign-off extracts, unless the row names another target. `signoff run signoff/otu4_tx.toml
--release` gave `SIGNOFF PASS` (31 checks passed, and antenna, levels and faults not applicable, as the table gives). Run R15 (`runs/15_release_2_0_bench.rst`) signed the same layout
(the same final DEF) off again on commit `bc98725`, whose testbench also checks that a core reset
clears the pending error requests: `SIGNOFF PASS` with 31 checks and every figure of the table
equal to R14's. Release 2.0 is a new layout of the RTL, every mask included, with
the spare cells in its fill; it supersedes release 1.6 (see `doc/releases.rst`).

| target | limit | measured | checked by |
|---|---|---|---|
| core_clk, ser_clk, axi_clk periods | 1.000, 1.431, 2.000 ns | met, setup slack +117.9 ps (func, SS), +760.0 ps (shift, SS) | sign-off `slack` |
| hold, every mode and corner | 0 ps, and the flow's 10 ps margin | +12.1 ps (FF, both modes), +17.4 ps (shift, TT), +19.3 ps (shift, SS) | sign-off `slack` |
| scan ends timed in shift: chain members, lockup latches, clock gates | every one, at SS and FF | all 15,745 chain members, 3 lockup latches and 57 clock gates, at SS and FF | `scripts/scan_timing.py` (own check) |
| skew per domain | 80 ps | core 37.8, axi 12.3, ser 11.8 ps (SS) | `scripts/clock_report.tcl` |
| insertion delay | 350 ps core and ser, 420 ps axi | core 330.6, ser 209.3, axi 331.1 ps (SS, late) | `scripts/clock_report.tcl` |
| axi_clk leaves against core_clk leaves | 40 ps | 18.2 ps (SS) | `scripts/clock_report.tcl` |
| per-lane spread of 40 data bits and fwd_clk | 60 ps | 13.5 ps worst (SS), 6.8 ps (FF) | `scripts/lane_table.tcl` |
| lane-to-lane fwd_clk spread | 200 ps | 2.5 ps (SS), 5.6 ps (FF) | `scripts/lane_table.tcl` |
| PHY setup and hold at the pins | 300 and 250 ps | margins of 355.9 and 403.6 ps or more (SS) | `scripts/lane_table.tcl` |
| SLVT share of cells | 25% | 1.42% | `scripts/slvt_share.py` |
| static IR drop per rail | 3% | 0.73% (5.09 mV) | sign-off `ir` |
| sustained line rate | 111,800 Mb/s | 111,810 Mb/s | testbench workload run |
| no ODU-AIS with a mapper at the average rate | none in 60 frames, none for a gap of 400 cycles made up or not | none | `make bench-rate` (testbench rate runs) |
| outline | 56,454 um2 bounding box | 237.6 x 237.6 um L, 42,340 um2 | sign-off `goals` |
| starting utilization over the L | 54% | 54% at synthesis, 57.5% placed, 58.7% routed with the spares | `doc/floorplan.rst`, `scripts/utilization.py` |
| cells | about 50,000 as placed | 49,681 as placed, and 1,150 spare cells in the fill | `scripts/cell_count.py` (`make place`), `scripts/spare_cells.py` |
| DRC, LVS, routing | no violation | 0 | sign-off `drc` (a sample of windows, see below), `lvs`, `routing` |
| antenna | kit's rules | not applicable: the kit has no antenna rules | sign-off `antenna` (N/A) |
| levels | flat timing across levels | not applicable: the block is one level, with no hardened block inside | sign-off `levels` (N/A) |
| faults | listed fault runs | not applicable: no fault run is listed for the block | sign-off `faults` (N/A) |
| coverage, lines and branches | 90% | 100%, 99.2% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 90.0%, 90.0% | sign-off `mutants` |
| spare stage: cells moved, removed, resized | 0 | 0, 0, 0 (1,150 added, 201 nets rerouted: the spares' ties and the 55 clock leaves that a spare flop joined) | sign-off `frozen`, `goals`, `scripts/spare_routes.py` (own check) |
| spare cells: ties, free ones tied | 16 loads per tie | 1,150 free with every input tied and output open, 99.9 of 189 um2 | `scripts/spare_cells.py` (own check) |
| hold cells against release 1.1's 13,014 and 0.823 mW | at most half | 3,703 hold cells, 0.206 mW | `scripts/hold_cells.py` (own check) |
| cell area, power | none set | 9,576.3 um2 (spares included), 106.43 mW at the workload (TT) | sign-off `placement`, `power` |

The per-lane table for the PHY owner is `doc/lane_table.rst`, and the integrator's guide is
`doc/integration.rst`.

## Building and testing

The test command, which CI runs, is:

    make test

It checks the README and the documents for unfilled template fields (`tests/doc_fields.sh`), runs
the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks, the unit tests
of the lane FIFO, the lane bank and the reset assertion (`tests/run_bench.sh --units`), and then
synthesis and placement on the L floorplan with the count of cells as placed, equivalence of the
placed netlist with the RTL, the sign-off command's early checks on the placed design, and the
floorplan and scan check. Its last line counts the steps that passed and failed.

| target | what it builds or checks |
|---|---|
| `make synth` | synthesized netlist, `build/syn/` |
| `make place` | floorplan, scan, placement and the cell count, `build/pnr/2_place.*` |
| `make layout` | clock trees, routing, timing repair and the layout's final database, `build/pnr/` |
| `make release` (also `make handoff`) | the spare cells in the layout's fill, the release's final database and GDS, and every hand-off view with the scan chain and spare tables, `build/release_2_0/` |
| `make signoff` | the release built and signed off, then its own checks, `make handoff-check`, `make path-report` and `make bench-rate` |
| `make own-checks` | the project's own checks on the release and the sign-off's parasitics |
| `make handoff-check` | the hand-off views read back against the layout and the kit |
| `make path-report` | the worst path of each class at SS and FF in both modes, for the run records |
| `make bench-rate` | the testbench's rate runs: an even mapper over 60 frames, late rows of 100 to 1,500 cycles, single gaps of 400 cycles from an even mapper and gaps up to 400 cycles from a backlog |
| `make bench-units` | the unit tests of the lane FIFO, the lane bank and the reset assertion |
| `make picture` | the picture above, `build/release_2_0/pnr/units.png` |

Every stage is redone only when the content of its inputs changes, and each reads only its input
database and committed files, so a clean build and a rebuilt one give the same layout. `build/`
holds every result and is never committed.

## Building and signing off the release

`make release` synthesizes the RTL, lays it out in `build/pnr/` (floorplan, scan, placement,
clock trees, routing and timing repair), puts 1,150 spare cells into the fill in
`build/release_2_0/pnr/` without moving a placed cell, and writes the final database and every
hand-off view into `build/release_2_0/handoff/`: the GDS, the LEF abstract, the netlist, the
SPEF, timing views at SS, TT and FF, self-contained constraints for each mode and corner, the PHY
black-box views (also kept in `views/`), the scan chain table and the spare table.
`doc/integration.rst` says how each view is made and what it serves.

`make signoff SIGNOFF_FLAGS=--release` does all of that from a clean checkout, signs the release
off and runs the own checks, the hand-off checks, the path report and the rate runs. The sign-off
configuration is `signoff/otu4_tx.toml`; its frozen table holds the spare stage to the layout
before it (ports, pins, pin order, outline, placement and clock tree, the spare flops aside).

Releases 1.0 to 1.6 were built from the RTL before its repair, with the ECO patches in `eco/` and
the release stages in `release/` and `flow/`, which stay in the tree. They are built and signed off
at commit `3bd1d3b` with the make targets of that commit (`doc/releases.rst`).

## Open items

These items are open, missed or estimated, as the run records say:

- The clean `make signoff SIGNOFF_FLAGS=--release` of a fresh clone is recorded in its commit's
  closing note, not here, since the README is part of the commit that it checks. Runs R14 and R15
  and their own checks ran in the working build, on the layout that `make release` built there.
- The sign-off's DRC draws a sample of the die's 576 windows in each run. Run R14 and three more
  seeds of its DRC alone (`--only drc --seed 1` to `3`, each with its own `--out`) drew 220 of the
  L's 432 windows (`scripts/drc_windows.py`), all clean. The other 212 were not checked.
- Timing through the SRAMs and their power rest on the kit's typical-only abstract views, derated
  by 10%, and on the specification's assumed 6 and 5 mW per macro, so those figures are estimates.
- IR drop is fed over the block's own M9 pins with ideal supplies; the chip's bump plan is not
  known here.
- The gaps of 400 cycles that the interface allows rest on the rate runs: one gap from the state
  after a reset, at random blocks of the frame. Single gaps passed up to 440 cycles (a mapper that
  does not make them up) and 450 cycles (one that does) and failed at 460 and 500. A gap that the
  mapper does not make up shortens the next one that it may leave, as the interface says.
- The reset inputs' minimum high time of 6 ns between assertions (interface, Resets at the ports)
  is derived in the specification and not simulated: a zero-delay simulation cannot show the
  synchronizer's metastability that it guards against.
- Five mutants of the sign-off's draw survive (`runs/14_release_2_0.rst`): a bit of lane bank 0's
  level flag, which the lane bank unit test catches but the sign-off's benches do not; a constant
  bit of the gearbox's shifted copy; lane 1's registered return in the sequencer, which changes
  nothing a port shows while the lanes read in step; `axi_phase_q` in the AXI logic reset's clear
  condition, which only moves that clear by one core edge; and lane bank 2's reset of its write
  enable register, which the next edge of the reset clears anyway.
- 18 tiles of the L have too little fill clear of M1 and M2 wires for a spare cluster, mostly
  beside the SRAMs' pin channels and in the lower right arm's lane banks, and six tiles with a
  cluster have no spare flop; every spare flop is on a core_clk leaf (`doc/floorplan.rst`).
- Eight scan chains hold 1,963 to 1,969 flops each, against the plan's estimate of 1,600, because
  the design has 15,745 scan flops (review finding L4).
- CI's equivalence covers the placed netlist, before the chains are ordered again after the clock
  tree; the final chains are covered by the sign-off's `equiv`, `rtl` and `gatesim` checks.
- The FEC order follows ITU-T G.709, Annex C, "Adaptation of OTU3 and OTU4 over multichannel
  parallel interfaces", which has the sink align the lanes before error correction and restore OA2
  in FAS byte 5 when it maps them back into the OTU4 frame (specification, FEC). Annex C was read
  as reprinted in the ITU publication "5G Basics: Core Network Aspects" (2017), not in the current
  edition of the Recommendation.
- `runs/signoff.csv` holds the figures of run R14a, the first sign-off of the layout before the
  ECO stage kept wires off the notch edges; run R14's figures lie within 2% of them (its `record`
  check).
- `signoff/pending` keeps the open items of releases 1.2 to 1.6 (their clock insertion, release
  1.3's frozen check and the DRC windows that their ECOs touched and no run drew), which stand for
  those releases at commit `3bd1d3b`; none applies to release 2.0.

## What you need

- The sign-off command `signoff`, which judges the block. Only its `SIGNOFF PASS` counts as
  signed off.
- The synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, which also
  says which tool runs each step.
- OpenROAD and OpenSTA (pictures, hand-off constraints, own timing checks), KLayout with its Python
  module (GDS merge, hand-off checks), Verilator (testbench and unit tests), Python 3, and the
  ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the testbench, unit tests, own checks' tests and their cases, the check for unfilled document fields, and the faults planted in ECO 2's RTL for releases 1.5 and 1.6 (`tests/faults/`) |
| `model/` | the Python reference model |
| `constraints/` | SDC for the functional mode, the shift and capture mode (`otu4_tx_shift_1_3.sdc`), and the shift mode of releases 1.0 to 1.2 |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, timing repair, spare cells, finishing and hand-off scripts, and the stages of releases 1.1 to 1.6 |
| `scripts/` | the project's own checks and reports, the PHY view generator, and the plan and wiring scripts of releases 1.5 and 1.6 |
| `signoff/` | release 2.0's sign-off configuration, the shared settings, the locked limits, release 1.1's hold-cell count, the pending list, and the configurations of releases 1.1 to 1.6 |
| `eco/` | functional ECO 1 and ECO 2 of releases 1.1 to 1.6: their RTL and test patches and their make rules |
| `release/` | the make rules of releases 1.2 to 1.6, release 1.1's pin table (which every release places its pins by), the clock and lane figures of releases 1.3 and 1.4 and the hashes of the final DEFs of releases 1.0 to 1.6 |
| `views/` | the PHY black-box views, generated from the final layout |
| `doc/` | specification, interface, floorplan, integration guide, review table, PHY view, lane table, releases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
