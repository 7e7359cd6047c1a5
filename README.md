# otu4_tx: 100G OTU4 multilane transmit framer

`otu4_tx` is one 100G port slice of a transport framer chip, delivered as a hard block in ASAP7.
It takes an ODU4 stream of 16 bytes per cycle at a 1.0 GHz core clock, builds OTU4 frames with
FAS, MFAS, section monitoring, sixteen byte-interleaved RS(255,239) encoders and frame-synchronous
scrambling, and sends them as OTL4.4: twenty logical lanes bit-multiplexed 5:1 onto four physical
lanes of 40 bits at 698.8 MHz, each with a forwarded clock. An AXI4-Lite slave on a divided clock
holds the TTI, the lane map, enables, error insertion and frame counters. The block is flat, about
50,000 cells and ten SRAMs on an L-shaped outline whose top-right quarter belongs to the SerDes
quad.

![Routed layout of run R08 by unit](doc/layout.png)

Routed layout of release 1.1 (run R08), standard cells coloured by unit: red ODU4 ingress, yellow row buffer,
orange frame sequencer and overhead insertion, green FEC and scrambler, magenta lane distributor,
cyan lane banks, pink lane FIFOs and transmitters, blue AXI registers. Logic cells that synthesis
named by number take the unit of the nearest register or SRAM that they feed. The ten SRAMs are
named, clock trees, reset synchronizers and scan lockup latches are left grey, and the hatched
notch at the top right belongs to the SerDes TX block (`make picture`).

## Targets and measured results

Every figure is from run R08 (`runs/08_release_1_1.rst`), the release run of release 1.1 on commit
`03641be`, at SS 0.63 V 100 C with 5% OCV for setup and at FF for hold, on the parasitics that the
sign-off extracts.

| target | limit | measured | checked by |
|---|---|---|---|
| core_clk, ser_clk, axi_clk periods | 1.000, 1.431, 2.000 ns | met, setup slack +105.1 ps (func), +659.3 ps (shift) | sign-off `slack` |
| hold, every mode and corner | 0 ps, and the flow's 10 ps margin | +14.5 ps (FF) | sign-off `slack` |
| skew per domain | 80 ps | core 40.2, axi 11.3, ser 18.2 ps (SS) | `scripts/clock_report.tcl` |
| insertion delay | 350 ps core and ser, 420 ps axi | core 312.8, ser 212.3, axi 308.9 ps (SS, late) | `scripts/clock_report.tcl` |
| axi_clk leaves against core_clk leaves | 40 ps | 12.3 ps (SS) | `scripts/clock_report.tcl` |
| per-lane spread of 40 data bits and fwd_clk | 60 ps | 27.6 ps worst (SS), 13.8 ps (FF) | `scripts/lane_table.tcl` |
| lane-to-lane fwd_clk spread | 200 ps | 9.8 ps (SS), 11.1 ps (FF) | `scripts/lane_table.tcl` |
| PHY setup and hold at the pins | 300 and 250 ps | margins of 335.8 and 403.7 ps or more (SS) | `scripts/lane_table.tcl` |
| SLVT share of cells | 25% | 1.38% | `scripts/slvt_share.py` |
| static IR drop per rail | 3% | 0.71% (4.95 mV, VSS) | sign-off `ir` |
| sustained line rate | 111,800 Mb/s | 111,810 Mb/s | testbench workload run |
| outline | 56,454 um2 bounding box | 237.6 x 237.6 um L, 42,340 um2 | sign-off `goals` |
| starting utilization over the L | 54% | 54% at synthesis, 60.4% routed | `doc/floorplan.rst`, `scripts/utilization.py` |
| cells | about 50,000 as placed | 50,305 as placed in release 1.0, and the ECO's 12 | `scripts/cell_count.py` (`make place`) |
| DRC, LVS, routing | no violation | 0 | sign-off `drc`, `lvs`, `routing` |
| coverage, lines and branches | 90% | 99.9%, 99.2% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 93.3%, 90.0% | sign-off `mutants` |
| ECO: cells moved, removed, added | 0, at most 282, at most 294 | 0, 0, 12 (fill not counted) | sign-off `frozen`, `goals` |

The per-lane table for the PHY owner is `doc/lane_table.rst`, and the integrator's guide is
`doc/integration.rst`.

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
R07's +150.5 ps.

To build and sign off each release:

- Release 1.1: `make eco1` builds release 1.0's layout if needed, the patched copy, its synthesis,
  the ECO and the views in `build/eco1/handoff/`, and `make signoff-1.1` signs it off and runs the
  own checks, hand-off checks and path report on its layout.
- Release 1.0: `make handoff` builds it from the frozen RTL into `build/handoff/`, and `make
  signoff-1.0` signs it off with `signoff/otu4_tx.toml`. Its release run is R07 on commit
  `e41568d`, and a rebuild gives the same final layout (final DEF sha256 `94048b39...`).
- `make signoff` does both in turn: release 1.0 signed off, then release 1.1 with its checks.

Open or estimated, as `runs/08_release_1_1.rst` and `runs/07_release.rst` record:

- The FEC order of release 1.1 rests on the layering of ITU-T G.709: the OTU4 frame with its FEC
  is complete before the multilane adaptation of Annex C writes the LLM over FAS byte 5, so the
  sink restores OA2 before it decodes. Annex C was not available here, and the premise stays open
  until it is read. If Annex C puts the LLM in before the FEC, release 1.0's order was right.
- R08 was not a `make signoff` from a clean checkout. Release 1.0's stages were up to date in the
  working tree (final DEF equal to R07's), the ECO, its views and the sign-off ran on them, and
  release 1.0 was not signed off again at this commit; its sign-off configuration was split into a
  shared part and a release part with the same settings.
- The ECO's bench covers ODU-AIS and FAS-error frames at LLM 0 and at other LLM values, not at 40
  or 239, which come only once every 240 frames. No mutant fell on the ECO's new gates.
- Timing through the SRAMs and their power rest on the kit's typical-only abstract views, derated
  by 10%, and on the specification's assumed 6 and 5 mW per macro, so those figures are estimates.
- The sign-off DRC draws a fifth of the die's 576 windows a run. For release 1.0, R07 and seven
  further seeds drew 254 of them (245 of the L's 432), all clean; R08 drew its own sample, also
  clean. The other windows were not checked.
- The timing views agree with the block within 5% of the delays that each figure is built from.
  142 of the 801 input setup and hold figures of release 1.0 differ by more than 5% of their own
  value, by at most 12 ps.
- Hold at FF meets the 10 ps margin with 13,014 hold buffers in the final layout.
- IR drop is fed over the block's own M9 pins with ideal supplies; the chip's bump plan is not
  known here.
- Eight scan chains hold about 1,970 flops each, against the plan's estimate of 1,600, because the
  design has 15,800 flops (review finding L4). Scan capture is timed by no mode.
- Two surviving mutants are equivalent and two change nothing a port can show
  (`doc/design_review.rst`).

## Release 1.0

The release commit of release 1.0 is `e41568d`, signed off in run R07 (`runs/07_release.rst`):
`SIGNOFF PASS` with 30 checks and nothing pending, setup +150.5 ps, hold +14.5 ps, IR drop 0.71%.
The RTL is frozen at commit `259f71f` with `LANE_FIFO_DEPTH` = 8, and release 1.0's RTL, flow
scripts and constraints are unchanged since.

`make handoff` builds the views that chip integration receives (`make eco1` for release 1.1): the
GDS, the LEF abstract, the netlist, the SPEF, timing views at SS, TT and FF, self-contained
constraints for each mode and corner, and the PHY black-box views, which are also kept in `views/`
and are the same for both releases. `doc/integration.rst` says how each view is made and what it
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
| `signoff/` | the sign-off configurations of both releases, their shared settings and the locked limits |
| `eco/` | functional ECO 1: its RTL and test patches and its make rules |
| `views/` | the PHY black-box views, generated from the final layout |
| `doc/` | specification, interface, floorplan, integration guide, review table, PHY view, lane table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
