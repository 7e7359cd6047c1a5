# otu4_tx: 100G OTU4 multilane transmit framer

`otu4_tx` is one 100G port slice of a transport framer chip, delivered as a hard block in ASAP7.
It takes an ODU4 stream of 16 bytes per cycle at a 1.0 GHz core clock, builds OTU4 frames with
FAS, MFAS, section monitoring, sixteen byte-interleaved RS(255,239) encoders and frame-synchronous
scrambling, and sends them as OTL4.4: twenty logical lanes bit-multiplexed 5:1 onto four physical
lanes of 40 bits at 698.8 MHz, each with a forwarded clock. An AXI4-Lite slave on a divided clock
holds the TTI, the lane map, enables, error insertion and frame counters. The block is flat, about
50,000 cells and ten SRAMs on an L-shaped outline whose top-right quarter belongs to the SerDes
quad.

![Routed layout of run R07 by unit](doc/layout.png)

Routed layout of run R07, standard cells coloured by unit: red ODU4 ingress, yellow row buffer,
orange frame sequencer and overhead insertion, green FEC and scrambler, magenta lane distributor,
cyan lane banks, pink lane FIFOs and transmitters, blue AXI registers. Logic cells that synthesis
named by number take the unit of the nearest register or SRAM that they feed. The ten SRAMs are
named, clock trees, reset synchronizers and scan lockup latches are left grey, and the hatched
notch at the top right belongs to the SerDes TX block (`make picture`).

## Targets and measured results

Every figure is from run R07 (`runs/07_release.rst`), the release run on commit `e41568d`, at SS
0.63 V 100 C with 5% OCV for setup and at FF for hold, on the parasitics that the sign-off
extracts.

| target | limit | measured | checked by |
|---|---|---|---|
| core_clk, ser_clk, axi_clk periods | 1.000, 1.431, 2.000 ns | met, setup slack +150.5 ps (func), +659.3 ps (shift) | sign-off `slack` |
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
| cells | about 50,000 as placed | 50,305 as placed, 45,523 synthesized | `scripts/cell_count.py` (`make place`) |
| DRC, LVS, routing | no violation | 0 | sign-off `drc`, `lvs`, `routing` |
| coverage, lines and branches | 90% | 99.9%, 99.2% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 93.3%, 90.0% | sign-off `mutants` |

The per-lane table for the PHY owner is `doc/lane_table.rst`, and the integrator's guide is
`doc/integration.rst`.

## Release 1.0

The release commit is `e41568d`. `signoff run signoff/otu4_tx.toml --release` on a clean build of
it gave `SIGNOFF PASS` (30 checks passed, nothing pending) in run R07, and every own check,
`make handoff-check` and `make path-report` passed on the same build. The commits after it add
the run record, this README, the integration guide and the tool notes, and change no build input.
The RTL is frozen at commit `259f71f` with `LANE_FIFO_DEPTH` = 8.

`make handoff` builds the views that chip integration receives into `build/handoff/`: the GDS,
the LEF abstract, the netlist, the SPEF, timing views at SS, TT and FF, self-contained
constraints for each mode and corner, and the PHY black-box views, which are also kept in
`views/`. `doc/integration.rst` says how each view is made and what it serves. A clean build
gives the same final layout as R07 (final DEF sha256 `94048b39...`), and `make signoff`
reproduces the figures above within the record check's 2%.

Open or estimated, as `runs/07_release.rst` records:

- Timing through the SRAMs and their power rest on the kit's typical-only abstract views, derated
  by 10%, and on the specification's assumed 6 and 5 mW per macro, so those figures are estimates.
- The sign-off DRC draws a fifth of the die's 576 windows a run. R07 and seven further seeds
  together drew 254 of them (245 of the L's 432), all clean. That is short of 90%, because the
  draws repeat windows and the notch's 144 windows hold no layout, and the other windows were not
  checked.
- The timing views agree with the block within 5% of the delays that each figure is built from.
  142 of the 801 input setup and hold figures differ by more than 5% of their own value, by at
  most 12 ps.
- Hold at FF meets the 10 ps margin with 13,014 hold buffers in the final layout, about twice as
  many as before the margin was raised to cover the gap between the flow's extraction and the
  sign-off's.
- IR drop is fed over the block's own M9 pins with ideal supplies; the chip's bump plan is not
  known here.
- The FEC is computed after the lane marker is inserted. ITU-T G.709, Annex C was not available
  here to confirm that order (`doc/specification.rst`).
- Eight scan chains hold about 1,970 flops each, against the plan's estimate of 1,600, because the
  design has 15,800 flops (review finding L4). Scan capture is timed by no mode.
- Two surviving mutants are equivalent and two change nothing a port can show
  (`doc/design_review.rst`).

## Building and testing

The test command, which CI runs, is:

    make test

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks,
synthesis and placement on the L floorplan (with the count of cells as placed), equivalence of the
placed netlist with the RTL, the sign-off command's early checks on the placed design, and the
floorplan and scan check. Its last line counts the steps that passed and failed.

| target | what it builds or checks |
|---|---|
| `make synth` | synthesized netlist, `build/syn/` |
| `make place` | floorplan, scan, placement and the cell count, `build/pnr/2_place.*` |
| `make layout` | clock trees, routing, ECO, final database and GDS, `build/pnr/` |
| `make handoff` | the layout and every hand-off view, `build/handoff/` |
| `make signoff` | the hand-off views, the full sign-off, the own checks, `make handoff-check` and `make path-report` |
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
| `signoff/` | the sign-off configuration and the locked limits |
| `views/` | the PHY black-box views, generated from the final layout |
| `doc/` | specification, interface, floorplan, integration guide, review table, PHY view, lane table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
