Functional ECO 1 and release 1.1
================================

Run R08 is release 1.1: functional ECO 1 on release 1.0's final layout. RS encoder 5 now takes OA2
(``28``) in place of FAS byte 5 at row 0, block column 0, so the parity of codeword 5 of row 0
covers OA2 while the byte is still sent as the LLM. The specification gives the basis and the
interface document what changes at the lane ports.

The release commit is ``03641be``, and ``signoff run signoff/otu4_tx_eco1.toml --release`` ran on it
in the working tree. The RTL change is ``eco/eco1/rtl.patch`` and the test change ``eco/eco1/test.patch``, which make
applies to a copy in ``build/eco1/src``. Release 1.0's RTL, flow scripts and constraints were not
edited: its stages were up to date in the working tree and its final DEF is still R07's (sha256
``94048b39...``). ``flow/eco1.tcl`` (``make eco1-layout``) read release 1.0's final database and
wrote the ECO's stage database, and release 1.0's finishing, GDS and hand-off rules then ran on the
ECO's folders (``make eco1``). The ECO's final DEF has sha256 ``6caf2083...``, and a second run of
the script at the same thread count gave the same stage database (``fc3e7d37...``) and DEF.

.. image:: 08_release_1_1.png
   :width: 500

The picture shows the ECO window with wires hidden: the 12 ECO cells (green), the nets that were
rerouted (yellow) and the new fill (blue) (``flow/eco1_picture.tcl``).

What changed
------------

The script finds the objects by query. Each data bit of byte 5 is the output of
``u_overhead_insert.out_data[80]`` to ``[87]``, and encoder 5's input is the one load of that net
that also reads the encoder's feedback byte (``gen_rs[5]...parity_q[120..127]``) and whose fan-out
reaches only encoder 5's registers. The other such load is the data register's multiplexer, which
keeps the LLM. The row and column are the tag registers ``u_overhead_insert.out_tag[49:40]``.
Every one of these registers drives its net from QN, so the ECO forces the inverted value.

.. list-table:: ECO cells
   :header-rows: 1
   :widths: 30 25 45

   * - cell
     - master
     - function
   * - ``eco1_column_zero_low_cell``
     - AND5x1
     - column bits 0 to 4 are 0
   * - ``eco1_tag_zero_high_cell``
     - AND5x1
     - column bits 5 to 7 and both row bits are 0
   * - ``eco1_frame_start_cell``, ``eco1_frame_start_n_cell``
     - AND2x2, NAND2x1
     - row 0, column 0, and its complement
   * - ``eco1_oa2_bit0_cell`` to ``eco1_oa2_bit7_cell``
     - 6 OR2x2, 2 AND2x2
     - force each encoder input bit to OA2 at row 0, column 0 (AND where the OA2 bit is 1, since
       the net is inverted)

Fill was removed only in a window of 160 sites by 10 rows, (66.582, 75.870) to (75.222, 78.570)
um, around encoder 5's input gates: 282 filler cells. The 12 cells were placed there with every
other cell locked, no placed cell moved, and the window was filled again with 244 filler cells.
The 18 nets of the data and tag registers and the 12 new nets (30 in all) were rerouted
incrementally, with no router violation. The change needed no repair: after extraction the flow
found no slew or load miss and no setup or hold miss, so the script repaired nothing.

Sign-off
--------

``signoff run signoff/otu4_tx_eco1.toml --release`` on ``03641be``::

    signoff 1.6d: otu4_tx_eco1 (block, asap7)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 102 s
    PASS  structure    7 of 7 items passed, 129 s
    PASS  placement    4 of 4 items passed, 132 s
    PASS  design       14 of 14 items passed, 188 s
    PASS  bench        16 of 16 items passed, 362 s
    PASS  grid         7 of 7 items passed, 407 s
    PASS  macros       11 of 11 items passed, 431 s
    PASS  coverage     3 of 3 items passed, 450 s
    PASS  frozen       6 of 6 items passed, 471 s
    PASS  electrical   13 of 13 items passed, 507 s
    PASS  parasitics   3 of 3 items passed, 508 s
    PASS  crossings    7 of 7 items passed, 514 s
    PASS  corners      11 of 11 items passed, 518 s
    PASS  slack        48 of 48 items passed, 526 s
            note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  equiv        6 of 6 items passed, 691 s
    PASS  lvs          7 of 7 items passed, 802 s
    PASS  rtl          6 of 6 items passed, 1010 s
    PASS  routing      6 of 6 items passed, 1187 s
    PASS  gatesim      22 of 22 items passed, 1203 s
    PASS  power        4 of 4 items passed, 1299 s
            note: the power of fakeram7_64x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  exceptions   3 of 3 items passed, 1302 s
    PASS  constrained  19 of 19 items passed, 1303 s
    PASS  clocks       16 of 16 items passed, 1304 s
    PASS  sdc          24 of 24 items passed, 1306 s
    PASS  drc          3 of 3 items passed, 1555 s
            note: the deck ran on 116 of the die's 576 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1593 s
    PASS  mutants      2 of 2 items passed, 1595 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS otu4_tx_eco1: 31 passed; not applicable: antenna, levels, faults
    rc=0

Frozen and goals: ports, pins, pin order, outline, placement and clock tree show 0 changes against
release 1.0's final DEF. The frozen check leaves filler cells out, so it counts 12 cells added, 0
removed, 0 resized and 0 moved, and 30 nets rerouted. The goals, written before the ECO ran,
were cells moved 0, cells removed at most the window's 282 filler cells, and cells added at most
those and the 12 ECO cells; all pass. A first list of the window's filler cells as frozen
exceptions failed the frozen check as names that match no change, and was taken out.

Equivalence: ``equiv`` proves the ECO's final netlist equal to a synthesis of the patched copy
(``build/eco1/syn``), and ``rtl`` compares it with the patched RTL; both pass.

Own checks and hand-off
-----------------------

``make own-checks``, ``make handoff-check`` and ``make path-report`` ran on the ECO's layout and
views (``build/eco1``), reading the parasitics of the first recording run on the same layout
(``SIGNOFF_NAME=eco1_pre``): 12 of 12 own checks, 3 of 3 hand-off parts and 4 of 4 path reports
passed. The lane table is the same as R07's to the last digit, and the clock report differs by
0.1 ps in one figure. The PHY views written from the ECO's layout are byte for byte the committed
ones, which the sign-off's ``rebuilt`` check also holds.

Timing of the new paths
-----------------------

The decode adds the AND5, the AND2 and the OR2 ahead of the encoder's input XOR, and the tag's
row and column registers each drive one more load. The worst path through the new gates at SS,
from the flow's extraction (``build/eco1/pnr/eco1_worst_setup.rpt``)::

    u_overhead_insert.out_tag[49]/QN  (SDFHx1)   124.2  417.4   fanout 3, 4.2 fF
    eco1_tag_zero_high_cell/Y (AND5x1)             82.9  500.3
    eco1_frame_start_cell/Y (AND2x2)               51.0  551.2   fanout 6
    eco1_oa2_bit7_cell/Y (OR2x2)                   37.8  589.0
    _074922_/Y (XOR2x2)                            53.8  642.8   encoder 5's input XOR
    ... feedback multiplier ...
    u_fec_encoder.gen_rs[5].u_rs_encoder.parity_q[126]/D        1128.7
    data required time                                          1220.0
    slack (MET)                                                   91.2

This path is now the worst setup path of the block in the flow (func SS 143.5 ps before the ECO,
91.2 ps after). Hold through the new gates is 90.8 ps at FF, far above the margin, and no other
scene moved. On the sign-off's parasitics, ``make path-report`` (run on the ECO's layout) gives the
same class its worst path from another column bit, at +105.1 ps, which is the block's setup slack::

    u_overhead_insert.out_tag[44]/QN (SDFHx1)      124.9   416.6
    eco1_column_zero_low_cell/Y (AND5x1)            65.7   482.2
    eco1_frame_start_cell/Y (AND2x2)                46.0   528.2
    eco1_oa2_bit7_cell/Y (OR2x2)                    42.4   570.6
    _074922_/Y (XOR2x2)                             66.5   637.1
    ... feedback multiplier ...
    u_fec_encoder.gen_rs[5].u_rs_encoder.parity_q[126]/D  1104.2
    data required time                                    1209.3
    slack (MET)                                            105.1

Every other class of the path report keeps its R07 path and slack, in both modes, but for the ODU4
port hold figures at FF, which moved by 0.3 ps or less.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R07 (release 1.0)
     - R08 (release 1.1)
   * - setup slack, func SS
     - +150.5 ps
     - +105.1 ps
   * - setup slack, shift SS
     - +659.3 ps
     - +659.3 ps
   * - hold slack, worst (FF)
     - +14.5 ps
     - +14.5 ps
   * - core_clk skew, insertion (SS)
     - 40.2 ps, 312.8 ps
     - 40.2 ps, 312.8 ps
   * - worst lane spread (SS)
     - 27.6 ps
     - 27.6 ps
   * - static IR drop, worst rail
     - 0.71% (VSS)
     - 0.71% (VSS, 4.95 mV)
   * - power, typical corner, workload
     - 106.4 mW
     - 106.4 mW
   * - placed cells, as the sign-off counts them (no fill)
     - 64,225
     - 64,237
   * - standard-cell area
     - 10,325 um2
     - 10,326 um2
   * - wire length
     - 564,775 um
     - 565,010 um
   * - SLVT share
     - 1.38%
     - 1.38%
   * - coverage, lines and branches
     - 99.9%, 99.2%
     - 99.9%, 99.2%
   * - mutants, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%
   * - router and DRC violations
     - 0
     - 0

The failing run on release 1.0's RTL
------------------------------------

``make eco1-bench-on-1.0`` applies the test patch alone to a copy and runs the bench on release
1.0's RTL. It passes only where the bench fails, and it did: all 11 runs fail in the far-end check,
for example::

    fail run/test=far_end,seed=11: BENCH FAIL, after: [2696.734 ns] ERROR far end: frame 0 (LLM 0)
      row 1 codeword 5 has a symbol error at block column 0, 0x28 decodes to 0x00
    fail run/test=underrun,seed=10: BENCH FAIL, after: [2713.710 ns] ERROR far end: frame 0 (LLM 0)
      row 1 codeword 5 has a symbol error at block column 0, 0x28 decodes to 0x00

In the far_end run on release 1.0 every FEC_EN 1 frame but LLM 40 had exactly one bad codeword
(236 of 237 decoded frames). On the patched copy all 11 runs pass; the far_end run reports::

    far end: 237 frames decoded, 15168 codewords, 0 with other symbol errors, 3 inserted symbols
      found, LLM 0/40/239/other 4/1/1/231, normal 223, ODU-AIS 10, FAS error 3, payload error 3,
      FEC_EN 0 frames 10 (ODU-AIS 3, LLM checked 10, 10240 parity bytes)

Not done or weak
----------------

- This run is not a ``make signoff`` from a clean checkout. Release 1.0's stages were up to date in
  the working tree, with R07's final DEF, and release 1.0 was not signed off again at the release
  commit. Its configuration was split into ``signoff/otu4_tx_common.toml`` and a release part with
  the same settings, and ``signoff validate`` reads it.
- The premise of the new order, that a sink restores OA2 in FAS byte 5 before it decodes the FEC,
  rests on the layering of ITU-T G.709. Annex C was not read, and no check here can test it.
- The far_end run covers ODU-AIS and FAS-error frames at LLM 0 and at other values, not at 40 or
  239, each of which comes once in 240 frames. No mutant fell on the ECO's new gates. A stuck
  frame-start decode gives release 1.0's behaviour, which every run shows failing.
- The setup slack of the block fell by 45 ps to +105.1 ps, because the decode path through the
  AND5 is now the worst path. It meets the clock with margin and was left as it is.
- The 282 filler cells that the ECO removes and the 244 it places are not counted by the frozen
  check, so the goals on cells added and removed judge the 12 ECO cells alone.
- The first release run, on commit ``4f02e95``, passed every check but the record, which had no
  power figure: the first recording run's power step had run the bench before the test patch
  existed, and failed. The power figure was recorded in a run of its own (``03641be``) before the
  release run above.
- DRC drew its own sample of the die's windows, all clean. The windows that no run has drawn were
  not checked.
