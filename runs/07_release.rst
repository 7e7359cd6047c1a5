Release run at the frozen outline
=================================

Run R07 is the release of the block. A fresh clone of commit ``f4da583`` was built with ``make
signoff THREADS=8``, which ran synthesis, placement, clock trees, routing, the ECO stage, the GDS
merge and every hand-off view. The sign-off step of that call was given ``--release --record``
and stopped at once, since the command writes the record only in a run of its own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks that read the sign-off's parasitics could not run after it and failed, as they
should. A recording run (``--record`` with the checks that give the recorded figures) was then
made on the same layout in the working tree and committed as ``e41568d``. In the same clone,
pulled to ``e41568d``, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` found every stage up to
date, ran ``signoff run signoff/otu4_tx.toml --release``, and then the own checks, ``make
handoff-check`` and ``make path-report``. The two commits differ only in ``runs/signoff.csv`` and
the DRC window script.

.. image:: 07_release.png
   :width: 300

Sign-off
--------

``signoff run signoff/otu4_tx.toml --release`` passed every check, with the locked outline goal
(``die_area_um2`` at most 56,454) among the goals::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 90 s
    PASS  placement    4 of 4 items passed, 117 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  bench        15 of 15 items passed, 273 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  coverage     3 of 3 items passed, 399 s
    PASS  grid         7 of 7 items passed, 409 s
    PASS  crossings    7 of 7 items passed, 411 s
    PASS  parasitics   3 of 3 items passed, 476 s
    PASS  electrical   13 of 13 items passed, 477 s
    PASS  corners      11 of 11 items passed, 488 s
    PASS  slack        48 of 48 items passed, 490 s
            note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  lvs          7 of 7 items passed, 572 s
    PASS  macros       11 of 11 items passed, 647 s
    PASS  rtl          6 of 6 items passed, 705 s
    PASS  gatesim      20 of 20 items passed, 938 s
    PASS  power        4 of 4 items passed, 1169 s
            note: the power of fakeram7_64x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 1194 s
    PASS  exceptions   3 of 3 items passed, 1250 s
    PASS  constrained  19 of 19 items passed, 1251 s
    PASS  clocks       16 of 16 items passed, 1251 s
    PASS  sdc          24 of 24 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 1353 s
            note: the deck ran on 116 of the die's 576 windows; --seed draws others
            note: 82691 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1414 s
    PASS  ir           2 of 2 items passed, 1472 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS otu4_tx: 30 passed; not applicable: frozen, antenna, levels, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R06
     - R07
   * - setup slack, func SS
     - +140.5 ps
     - +150.5 ps
   * - hold slack, FF (both modes)
     - +8.6 ps
     - +14.5 ps
   * - core_clk late insertion, SS (own check)
     - 326.5 ps
     - 312.8 ps
   * - core_clk skew, SS (own check)
     - 36.3 ps
     - 40.2 ps
   * - axi_clk leaves after core_clk leaves, SS (own check)
     - about 1 ps
     - 12.3 ps
   * - worst lane spread, SS (own check)
     - 40.2 ps
     - 27.6 ps
   * - lane-to-lane fwd_clk spread, SS (own check)
     - 1.4 ps
     - 9.8 ps
   * - static IR drop, worst rail
     - 0.73%
     - 0.71% (4.95 mV)
   * - power on the workload
     - 106.0 mW
     - 106.4 mW
   * - standard-cell area (sign-off)
     - 9,795 um2
     - 10,325 um2
   * - utilization over the L, routed
     - 59.2%
     - 60.4%
   * - hold buffers in the final layout
     - 6,625
     - 13,014
   * - cells as placed (cell count script)
     - not counted at the frozen outline
     - 50,305
   * - scan chains ending on a port flop
     - 1 (chain 7)
     - 0
   * - lockup latches
     - 2
     - 3
   * - DRC windows drawn, all runs on the layout
     - 116 of 576
     - see below
   * - mutants caught, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%
   * - coverage, lines and branches
     - 99.9%, 99.2%
     - 99.9%, 99.2%

Changes since R06
-----------------

The ECO stage read the sign-off's parasitics whenever a sign-off run was newer than the routed
database, so the final layout of one commit depended on whether a sign-off run had happened in
the build folder, and the final database took whichever of the routed and ECO databases was newer.
The ECO stage now extracts the routed database itself and has a content stamp of its own, and
the final database always comes from it. Three builds gave the same ECO database and final DEF
(sha256 ``fc382b1a...`` and ``94048b39...``): the working tree's, rebuilt from the clock tree
stage; a clean clone's (R07); and the working tree's ECO stage run again after a sign-off run had
left newer parasitics in its build folder, whose unchanged database left the final stage's stamp
as it was.

Hold at FF was +8.6 ps in R06, short of the flow's 10 ps margin. The worst hold ends were scan
inputs (SI) of neighbouring flops in the lane banks and the RS encoders, where the flow's repair
had reached 11.6 ps on global-route estimates and detailed routing took it to 8.3 ps. The repair
did not stop early, but it aimed at 10 ps on estimates that read better than the extracted
wires. ``scripts/extraction_gap.py`` then compared endpoint slack on the flow's extraction with
sign-off's on the R06 layout:

::

    mode   corner check   worst signoff  its flow  min gap   median  max gap  compared
    func   SS     setup           140.5     134.7     -8.0      6.1     11.5       200
    func   FF     hold              8.6       9.4     -4.2     -0.4      0.7       200
    shift  SS     setup           824.2     821.3    -23.6      1.8     13.7       200
    shift  FF     hold             10.8      15.0     -4.2     -0.8      0.4       200

Over all 4,800 FF hold endpoints that both extractions list, sign-off read hold at most 4.8 ps
worse than the flow. The tree, route and ECO repairs now aim at the 10 ps margin plus 5 ps on the
flow's own extraction (``flow/backend_settings.tcl``). Hold at FF came out at +14.5 ps in
sign-off, against +16.3 ps on the flow's extraction. The price is 6,389 more hold buffers (13,014
against 6,625; the ECO alone added 2,149 for 46 ends) and 1.2 points of utilization.

The new layout failed sign-off's slew limit at 46 pins of the scan_en and test_mode nets (worst
389 ps against 320 ps at a lane flop's SE pin). Case analysis holds both ports, so the flow's
timer gave their nets no slew and no stage repaired them. The ECO stage now lifts that case
analysis in the functional mode while it counts and repairs slew and load, and 8 buffers cleared
all 46.

Scan chain 7 ended on a lane output flop, so lane 0's bit 9 also drove a wire across the block to
``scan_out[7]``, and a crossing entry of scheme "other" was needed. The stitching now finds every
flop that drives an output port, starts no chain on one and ends every chain on a core_clk or
axi_clk flop that is neither a port flop nor a synchronizer's first stage. Chain 7 now ends on
``u_lane_fifo2.gen_pointer_sync[2].u_read_pointer_sync.stage[1]`` behind one more lockup latch,
and the crossing entry is gone. The floorplan check fails on a chain that starts or ends on a
port flop (``tests/cases/scan_port_flop.def``).

The GDS merge wrote the DEF's placement blockages to a layer that the layer map does not name,
which put a shape over the notch; it now leaves them out. The sign-off DRC deck does not read that
layer, so the DRC seed runs below, made on the GDS before this change, stand.

Cells as placed
---------------

``scripts/cell_count.py``, which ``make place`` runs, counts the placed design after global
placement and its repair, scan flops included and taps, fill, tree and hold buffers excluded:
50,305 cells (50,295 standard cells and 10 SRAMs), 0.6% above the specification's 50,000. The
figure of 49,015 in earlier documents came from run R03 at the trial outline.

DRC windows
-----------

The sign-off DRC runs the kit's deck on a sample of the die's 576 windows of 9.9 um, a fifth
of them, and ``--seed`` draws another sample. Seeds 1 to 7 ran on the same layout (final DEF
``94048b39...``) with ``--only drc --seed N``, each with its own ``--out``. ``python3
scripts/drc_windows.py`` locates each run's windows from the window layouts that the run leaves
and counts them together:

.. list-table::
   :header-rows: 1

   * - run
     - windows drawn
     - new windows
     - result
   * - R07, the release run's own draw
     - 116 (115 told apart)
     - 115
     - pass, 0 markers judged
   * - seed 1
     - 116
     - 52
     - pass, 0 markers judged
   * - seed 2
     - 116 (114 told apart)
     - 32
     - pass, 0 markers judged
   * - seed 3
     - 116 (115 told apart)
     - 20
     - pass, 0 markers judged
   * - seed 4
     - 116 (113 told apart)
     - 18
     - pass, 0 markers judged
   * - seed 5
     - 116 (115 told apart)
     - 6
     - pass, 0 markers judged

   * - seed 6
     - 116 (115 told apart)
     - 5
     - pass, 0 markers judged
   * - seed 7
     - 116
     - 6
     - pass, 0 markers judged

Seeds 8 and 9 were started too and stopped after about a dozen windows each, to leave the cores
to the release run. They are not counted.

::

    drc windows: 254 of 576 windows drawn (44.1%); 245 of the L's 432 (56.7%), 9 of the notch's 144, which hold no layout

A few window layouts over an SRAM hold only a tap or two at their edge and cannot be told apart
from a neighbour's, so they count once and the total is a lower bound.

Every run passed with no marker outside the rules that stock blocks break. The draws repeat many
windows, so each further seed added fewer new ones (from 52 for seed 1 to 5 and 6 for seeds 6 and 7), and a seed took
about 50 minutes on three cores. The notch's 144 windows hold no layout and were drawn only where
the cells of the L reach into their margin. The target of 90% of the 576 windows was therefore
not reached. The runs together drew 44% of the windows and 57% of those of the L, all
clean, and the windows that no run drew were not checked. That item stays open.

Worst paths
-----------

``make path-report`` on the release layout with the sign-off's parasitics gave the worst setup
path at SS and the worst hold path at FF of each class. The largest stages are a cell with the
wire into it, in ps.

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 30 8 20

   * - class
     - check
     - startpoint
     - endpoint
     - slack
     - largest stages
   * - core_clk
     - setup SS
     - ``u_axi_regs.sof_error_event``
     - ``u_axi_regs.sof_error_count[29]/D``
     - 150.5
     - 121.8 SDFHx1_R, 54.0 OA211x2_R, 45.2 OR3x1_L
   * - axi_clk
     - latch setup SS
     - ``u_axi_regs.tti[375]``
     - ``scan_lockup_0_0/D``
     - 790.0
     - 83.7 SDFHx1_R, 53.8 BUFx2_R, 2.5 wire
   * - core_clk to axi_clk
     - setup SS
     - ``u_clock_reset.axi_release[1]``
     - ``u_axi_regs.s_axi_rdata[6]/D``
     - 292.6
     - 99.8 DFFASRHQNx1_R, 52.0 BUFx3_R, 50.7 AO32x1_L
   * - axi_clk to core_clk
     - setup SS
     - ``u_axi_regs.snapshot_toggle``
     - ``u_axi_regs.row_drop_snapshot[25]/D``
     - 360.2
     - 108.7 SDFHx1_R, 86.2 AND4x2_R, 81.4 AND2x2_R
   * - ser_clk
     - setup SS
     - ``u_lane_tx3.started``
     - ``u_lane_tx3.lane_data[36]/D``
     - 399.2
     - 91.4 SDFHx1_R, 87.2 BUFx4_R, 83.9 BUFx2_R
   * - lane data at fwd_clk
     - output setup SS
     - ``u_lane_tx2.lane_data[9]``
     - ``lane2_data[9]``
     - 324.7
     - 98.9 SDFHx1_R, 55.7 BUFx4_R, 23.8 BUFx2_L
   * - ODU4 inputs
     - setup SS
     - ``odu_data[108]``
     - ``u_odu_ingress.edge_data[108]/D``
     - 228.5
     - 50.9 BUFx4_R, 41.9 BUFx4_R, 40.7 BUFx4_R
   * - ODU4 output
     - output setup SS
     - ``u_odu_ingress.odu_ready``
     - ``odu_ready``
     - 225.9
     - 107.7 DFFASRHQNx1_R, 62.4 BUFx3_R, 46.4 BUFx3_R
   * - AXI inputs
     - setup SS
     - ``s_axi_araddr[2]``
     - ``u_axi_regs.s_axi_rdata[6]/D``
     - 274.7
     - 57.9 OR5x1_L, 53.1 AO32x1_R, 50.2 AO221x1_R
   * - AXI outputs
     - output setup SS
     - ``u_axi_regs.s_axi_rdata[14]``
     - ``s_axi_rdata[14]``
     - 778.3
     - 124.6 SDFHx1_R, 78.6 BUFx2_R, 53.4 INVx1_R
   * - core_clk to ser_clk
     - max delay SS
     - ``u_lane_fifo3.gen_entry[1].entry_bits[36]``
     - ``u_lane_tx3.lane_data[36]/D``
     - 411.8
     - 98.0 SDFHx1_R, 83.9 BUFx2_R, 83.7 BUFx3_R
   * - ser_clk to core_clk
     - max delay SS
     - ``u_lane_tx3.underrun``
     - ``u_axi_regs.gen_underrun[3].u_underrun_sync.stage[0]/D``
     - 726.6
     - 146.3 SDFHx1_R, 79.3 INVx2_R, 3.3 wire
   * - core_clk
     - hold FF
     - ``u_axi_regs.sof_error_event``
     - ``u_fec_encoder.gen_rs[2].u_rs_encoder.parity_q[121]/SI``
     - 14.5
     - 48.2 SDFHx1_R, 0.1 wire
   * - axi_clk
     - hold FF
     - ``u_axi_regs.aw_addr[2]``
     - ``u_axi_regs.aw_addr[4]/SI``
     - 16.8
     - 37.4 SDFHx1_R, 0.1 wire
   * - core_clk to axi_clk
     - hold FF
     - ``u_axi_regs.underrun_snapshot[0]``
     - ``u_axi_regs.s_axi_rdata[0]/D``
     - 47.1
     - 46.6 SDFHx1_R, 18.5 AO221x1_R, 15.6 AO32x1_R
   * - axi_clk to core_clk
     - hold FF
     - ``scan_lockup_0_0``
     - ``u_row_buffer.out_data[17]/SI``
     - 35.1
     - 35.2 DLLx1_R, 22.6 BUFx4_R, 16.9 BUFx4_R
   * - ser_clk
     - hold FF
     - ``u_lane_tx2.lane_data[39]``
     - ``u_lane_tx3.lane_data[0]/SI``
     - 16.1
     - 39.9 SDFHx1_R, 0.3 wire
   * - lane data at fwd_clk
     - output hold FF
     - ``u_lane_tx1.lane_data[18]``
     - ``lane1_data[18]``
     - 438.4
     - 37.0 SDFHx1_R, 23.1 BUFx4_R, 6.5 INVx1_R
   * - ODU4 inputs
     - hold FF
     - ``odu_data[79]``
     - ``u_odu_ingress.edge_data[79]/D``
     - 29.6
     - 20.9 BUFx4_R, 16.6 BUFx4_R, 16.4 BUFx4_R
   * - ODU4 output
     - output hold FF
     - ``u_odu_ingress.odu_ready``
     - ``odu_ready``
     - 90.4
     - 42.0 DFFASRHQNx1_R, 26.9 BUFx3_R, 17.4 BUFx3_R
   * - AXI inputs
     - hold FF
     - ``s_axi_arvalid``
     - ``u_axi_regs.s_axi_rdata[1]/D``
     - 55.0
     - 20.1 AO32x1_R, 16.4 AND2x2_R, 15.5 BUFx2_R
   * - AXI outputs
     - output hold FF
     - ``u_axi_regs.s_axi_rvalid``
     - ``s_axi_rvalid``
     - 61.1
     - 37.4 DFFASRHQNx1_R, 23.9 BUFx2_R, 6.9 INVx1_R
   * - core_clk to ser_clk
     - hold FF
     - none
     - none
     - n/a
     - max delay crossing, hold is false
   * - ser_clk to core_clk
     - hold FF
     - none
     - none
     - n/a
     - max delay crossing, hold is false
   * - scan_clk
     - setup SS
     - ``scan_lockup_0_0``
     - ``u_row_buffer.out_data[17]/SI``
     - 4561.6
     - 86.7 DLLx1_R, 54.3 BUFx4_R, 41.5 BUFx4_R
   * - scan inputs
     - setup SS
     - ``scan_in[7]``
     - ``u_lane_bank1.word[98]/SI``
     - 7595.3
     - 68.8 BUFx4_R, 60.9 BUFx2_R, 57.7 BUFx3_R
   * - scan outputs
     - output setup SS
     - ``u_lane_bank0.write_data_q[177]``
     - ``scan_out[5]``
     - 7664.1
     - 106.3 SDFHx1_R, 43.8 BUFx6f_R, 42.6 BUFx12f_R
   * - scan_clk
     - hold FF
     - ``u_lane_tx2.lane_data[39]``
     - ``u_lane_tx3.lane_data[0]/SI``
     - 16.1
     - 39.9 SDFHx1_R, 0.3 wire
   * - scan inputs
     - hold FF
     - ``scan_in[2]``
     - ``u_lane_bank2.write_data_q[55]/SI``
     - 29.5
     - 21.8 BUFx2_R, 17.0 BUFx12f_R, 14.8 wire
   * - scan outputs
     - output hold FF
     - ``u_lane_fifo2.gen_pointer_sync[2].u_read_pointer_sync.stage[1]``
     - ``scan_out[7]``
     - 76.2
     - 39.4 SDFHx1_R, 26.9 BUFx2_R, 17.6 BUFx2_R

Where each class's margin goes, from these paths:

* core_clk: setup (+150.5 ps) goes in the AXI register block's error counters, where
  ``sof_error_event`` runs through the increment of the 32-bit ``sof_error_count``; the first
  stage is the scan flop's 122 ps clock to output. Hold (+14.5 ps) is a scan hop from a flop's
  output straight into a neighbour's scan input (``SI``), held at the repair's 15 ps aim.
* axi_clk: the worst setup path is the half-cycle hop into the chain's lockup latch (+790.0 ps),
  so no AXI flop-to-flop path comes closer. Hold (+16.8 ps) is again a scan hop.
* core_clk to axi_clk: setup (+292.6 ps) goes in the repeaters on the ``axi_release`` fanout and
  the read-data multiplexer into ``s_axi_rdata``. Hold is +47.1 ps.
* axi_clk to core_clk: setup (+360.2 ps) goes in the ``snapshot_toggle`` compare and the load
  enable that it spreads over the snapshot registers. Hold (+35.1 ps) is the lockup latch of
  chain 0 into a core flop's scan input.
* ser_clk: setup (+399.2 ps) goes in the ``started`` flag of lane 3, which repeaters spread over
  the lane word multiplexer. Hold (+16.1 ps) is a scan hop between the lane 2 and lane 3 output
  flops.
* Lane ports: the data leaves its flop with no logic after it, so setup (+324.7 ps beyond the
  PHY's 300 ps) is the half period of the inverted fwd_clk less the flop's clock to output and
  the port buffer. Hold has +438.4 ps beyond the PHY's 250 ps.
* ODU4 inputs: setup (+228.5 ps after the 450 ps input delay) goes in the input buffer and two
  hold buffers, which the 0 ps minimum input delay needs. Hold is +29.6 ps.
* ODU4 output: setup (+225.9 ps within the 500 ps budget) goes in ``odu_ready``'s
  asynchronous-reset flop (108 ps clock to output) and the repeater and buffer to the left edge.
  Hold is +90.4 ps.
* AXI inputs: setup (+274.7 ps after the 1.0 ns input delay) goes in the read-address decode and
  read-data multiplexer (OR5, AO32, AO221). Hold is +55.0 ps.
* AXI outputs: setup has +778.3 ps within the 0.9 ns output delay, and hold +61.1 ps.
* Serializer crossings: core_clk to ser_clk has +411.8 ps inside the 1.0 ns bound, through the
  lane FIFO's entry multiplexer into the lane word, and ser_clk to core_clk +726.6 ps into the
  underrun synchronizer. Hold does not apply to either.
* Shift: setup has 4.5 ns or more of the 10 ns scan_clk period everywhere. Hold (+16.1 ps in this
  report, +14.5 ps in sign-off) is a scan hop, and the scan ports have +29.5 ps (inputs) and
  +76.2 ps (outputs).

Own checks and hand-off
-----------------------

All twelve own checks passed (``make own-checks``)::

    FOUR-STATE PASS on the RTL and on the final netlist
    scan_shift: 8 passed, 0 failed (1,972 to 1,973 flops a chain)
    SLVT SHARE PASS: 1.38% (886 of 64225 cells), limit 25%
    UTILIZATION PASS: 60.42% of the L (cells and macros, taps left out), limit 65%
    CLOCK REPORT PASS (SS) and (FF): insertion, skew and the axi_clk offset within limits
    LANE TABLE PASS (SS): spread at most 27.6 ps, fwd_clk spread 9.8 ps, setup and hold met
    LANE TABLE PASS (FF): spread at most 13.8 ps, fwd_clk spread 11.1 ps, setup and hold met
    PHY VIEW PASS: 164 pins in the block's lane order in LEF, Liberty and model, the macro in the notch with each pin on its block pin's M4 track
    OWN CHECKS SELFTEST PASS: 30 bad inputs, each failed as it should
    HANDOFF SDC PASS: 2 modes at 2 corners, 32 slacks within 1 ps, every name matched in the netlist

The hand-off constraints check timed the hand-off netlist with the hand-off constraints and SPEF
in a fresh session, against the final layout's own session and against the layout on sign-off's
parasitics (ps):

::

    mode   corner clock      setup_netlist   setup_layout  setup_signoff   hold_netlist    hold_layout   hold_signoff
    func   SS     axi_clk          218.331        218.331        218.285         54.894         54.894         52.982
    func   SS     core_clk         143.565        143.565        150.462         45.315         45.315         43.292
    func   SS     ser_clk           385.45         385.45        399.152         55.478         55.478         55.273
    func   FF     axi_clk          353.303        353.303        351.732         17.785         17.785         16.831
    func   FF     core_clk         345.801        345.801        344.207         16.266         16.266         14.532
    func   FF     ser_clk          625.872        625.872        627.122          17.29          17.29         16.108
    shift  SS     scan_clk         650.861        650.861        659.271          28.72          28.72         31.515
    shift  FF     scan_clk         835.228        835.228        838.516          17.29          17.29         16.109

The netlist and layout columns agree to the femtosecond. The hand-off SPEF is the flow's
extraction, which reads apart from the sign-off's: setup up to 13.7 ps worse (ser_clk at SS),
and hold from 1.7 ps better (core_clk at FF) to 2.8 ps worse (scan_clk at SS in shift) than
sign-off. The lane clocks (fwd_clk0 to fwd_clk3) agree within 2.6 ps.

``make handoff-check`` passed its three parts::

    HANDOFF LAYOUT PASS: size 237.6 x 237.6 um, the outline and 428 pins (514 shapes) agree
    HANDOFF VIEWS PASS: views SS, TT, FF load with the block's 426 ports, and the SS view agrees with the block at 1653 figures within 5 %
    HANDOFF NETLIST PASS: 64235 instances link to the kit's RVT, LVT and SLVT cells and the SRAM views, none unresolved

The views check allows each figure 5% of the delays that it is built from (data delay, clock delay
and the register's check), because an input's setup or hold is a small difference of two large
delays. Every clock-to-output figure (852) also lies within 5% of its own value. Of the 801 input
setup and hold figures, 142 differ from the block's by more than 5% of their own value, by at
most 12.0 ps (the hold of ``s_axi_araddr[5]``: block 54.0 ps, view 65.9 ps). Read against the
figure alone, the views are not within 5% there.

Not run or estimated
--------------------

* Timing through the SRAMs rests on their typical-only abstract views, derated by 10%, and their
  power on the views and the specification's 6 and 5 mW each. Those figures are estimates.
* IR drop is fed over the block's M9 pin shapes with ideal supplies, not the chip's bumps.
* The DRC deck ran on the windows listed above only.
* The worst-path report runs its own timing session. In shift at FF its worst scan_clk hold
  (+16.1 ps) is 1.6 ps better than sign-off's (+14.5 ps, the same SI end as in the functional
  mode), and the cause was not found.
* Scan capture (test_mode 1, scan_en 0) is timed by no mode.
* The timing views are held to the block within 5% of the delays that each figure is built
  from; 142 input setup and hold figures differ by more than 5% of their own value.
* In a plain OpenSTA session on the hand-off netlist, the hold check at the scan input of
  ``u_lane_bank3.gen_slice[4].slice_bits[107]`` reported no path, while sign-off times it. The
  cause was not found.
* The extraction gap that sets the hold margin was measured on the R06 layout only. On R07 the
  flow read FF hold at +16.3 ps and sign-off at +14.5 ps, inside that gap.
