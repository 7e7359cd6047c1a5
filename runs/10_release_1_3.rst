Release 1.3: scan timing in shift and capture
=============================================

Run R10 is release 1.3: release 1.2's final layout (R09, final DEF ``e5c7ec56...``), unchanged,
signed off under shift constraints that time the capture cycle and ``scan_en``. No cell was
added, so the layout picture of run R09 stands. ``make release-1.3`` built it into
``build/release_1_3`` at 8 threads: ``flow/release_1_3.tcl`` reads release 1.2's final database,
times it in both modes on its own extraction with the new shift constraints, stops on any miss,
and writes it unchanged, and release 1.0's final and hand-off rules then write the final database,
GDS and views there. Its final DEF equals release 1.2's, byte for byte (sha256 ``e5c7ec56...``).

The hole in release 1.2's shift mode
------------------------------------

Release 1.2's shift constraints (``constraints/otu4_tx_shift.sdc``) set ``scan_en`` to 1 by case
analysis at the port, and the constant reaches the SE pin of every clock gate. ``scripts/gate_edges.tcl``
ran ``report_edges`` on one of the block's 57 gates in a timing session on R09's layout and
sign-off parasitics at SS, once with each set of constraints:

.. code-block:: text

   shift, release 1.2's constraints (scan_en at 1)
   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 37.29:41.34
     v -> v 36.64:40.09
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 36.64:40.09
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 36.20:39.58
   arrivals at clkbuf_0__018166_/A, behind the gate
   (scan_clk v) r ---:--- f 5209.92:5251.87

   shift, release 1.3's constraints (scan_en free), and func alike
   CLK -> GCLK combinational
     ^ -> ^ 37.29:41.34
     v -> v 36.64:40.09
   ...
   arrivals at clkbuf_0__018166_/A, behind the gate
   (scan_clk ^) r 208.13:244.31 f ---:---
   (scan_clk v) r ---:--- f 5209.92:5252.41

The gate is ``u_fec_encoder.u_parity_gate.u_icg`` (ICGx1). With SE held at 1 the unconditioned
arc is disabled and only the falling arc of condition ``ENA + !ENA*SE`` is left, so the flops
behind the gate see only scan_clk's falling edge, and a rising-edge flop is then neither launched
nor checked. In the functional mode, with SE at 0, the arc stays, as it does in release 1.3's
shift mode, where ``scan_en`` is free.

Release 1.3's shift constraints (``constraints/otu4_tx_shift_1_3.sdc``) keep ``test_mode`` at 1 by
case analysis and time ``scan_en`` as a data input on scan_clk, with 2.0 ns maximum and 0 ps
minimum input delay against the mean scan_clk arrival at the registers, as every scan port. The
mode keeps the name ``shift`` and times the shift cycles and the capture cycle: SI, D and SE at
every scan flop, ENA and SE at every clock gate and D at each lockup latch. It has no exception
inside scan_clk. The reset inputs keep their 1.0 ns bound and their false hold path, as in every
release, because they are asynchronous and not clocked by scan_clk.

Count of timed scan ends
------------------------

``scripts/scan_timing.py`` counts, in shift at SS and FF on the sign-off's parasitics, every chain
member of the chain table and every lockup latch with a rising scan_clk edge at its clock pin and
a setup and a hold check at its scan pins (SI and SE, D for a latch), and every clock gate with
its checks at ENA and SE, and fails where one has none. On release 1.2's layout:

.. list-table:: Scan ends timed in shift, release 1.2's layout (R09 parasitics), SS and FF alike
   :header-rows: 1

   * - cells
     - release 1.2's constraints
     - release 1.3's constraints
   * - chain members with a rising scan_clk at CLK
     - 6,823 of 15,783
     - 15,783
   * - chain members with setup and hold at SI
     - 6,722
     - 15,783
   * - chain members with setup and hold at SE
     - 0
     - 15,783
   * - clock gates with setup and hold at ENA, at SE
     - 57, 0 of 57
     - 57, 57
   * - lockup latches with a rising scan_clk and setup and hold at D
     - 3 of 3
     - 3
   * - result
     - ``SCAN TIMING FAIL``, 31,680 cells without their timing over both corners
     - ``SCAN TIMING PASS``

``make scan-timing-on-1.2`` repeats the failing count on release 1.2's constraints and passes only
when the count fails; ``make signoff`` runs it, and the count itself as the own check ``scan
timing`` on release 1.3.

What the sign-off command said of the same ends on release 1.2's constraints (R09): its
``constrained`` check passed in shift with "0 endpoints are unconstrained" and "0 register clock
pins have no clock", and its audit (``timing/shift/SS/audit.tsv``) listed all 15,783 SI pins as
timed and no SE pin. Its ``slack`` check passed with shift hold +12.7 ps at FF. The hole does not
show in either report. The count, not a ``tool:`` row in ``signoff/pending``, now covers it, and
release 1.3's sign-off times every one of those ends.

scan_clk at the leaves
----------------------

The rising scan_clk arrival at the register clock pins in shift, from the same sessions with
release 1.3's constraints (ps, earliest, mean of the late arrival, latest):

.. list-table:: scan_clk arrival at the registers in shift, release 1.2's layout
   :header-rows: 1

   * - domain and branch
     - pins
     - SS
     - FF
   * - core_clk, not gated
     - 5,935
     - 129.0, 365.2, 390.4
     - 65.1, 218.5, 239.2
   * - core_clk, behind a clock gate
     - 8,960
     - 300.7, 369.0, 384.0
     - 172.9, 214.4, 228.1
   * - axi_clk
     - 625
     - 385.3, 457.7, 459.1
     - 200.0, 235.4, 236.9
   * - ser_clk
     - 285
     - 308.4, 371.3, 375.5
     - 191.8, 230.9, 235.1

This is not the functional insertion (core_clk 326.2, axi_clk 311.6, ser_clk 211.9 ps at SS in
R09). scan_clk reaches the ser_clk multiplexer over a buffered wire of about 180 um, which puts
the ser leaves 6 ps after the core leaves at SS and 12 ps at FF, not 114 ps before them as in
func. The AXI multiplexer's scan input is reached later still: axi_clk's leaves are 92 ps after
core_clk's at SS and 17 ps at FF. The 16 core-to-ser ends and 5 core-to-axi ends keep positive
hold, and the chain crossings pass through the lockup latches, which keep half a scan_clk period.

Misses by class
---------------

Every end of the shift mode, classed by the worst path that reaches it: within one domain (gated
or not), across domains by direction, ``scan_en`` at the flops' SE, and the gates' pins. Each
entry gives the ends, the worst setup and hold slack (ps) and the misses, at SS and FF, with
release 1.2's constraints and then release 1.3's, on release 1.2's layout and R09's parasitics
("none" where the class has no end). The class of an end follows its worst setup path, or its
worst hold path for the hold columns, so counts differ a little between the corners.

.. list-table:: Shift ends by class at SS, release 1.2's constraints / release 1.3's
   :header-rows: 1

   * - class
     - ends
     - worst setup, ps
     - worst hold, ps
     - misses
   * - SRAM inputs and other ends
     - 2,388 / 2,388
     - +9221.8 / +9221.8
     - +94.7 / +94.7
     - 0 / 0
   * - SRAM to core_clk
     - 0 / 0
     - none / none
     - +159.6 / +159.6
     - 0 / 0
   * - axi_clk to core_clk
     - 164 / 164
     - +9173.1 / +9173.1
     - +163.3 / +163.3
     - 0 / 0
   * - clock gate ENA
     - 57 / 57
     - +9287.2 / +9287.2
     - +234.3 / +234.3
     - 0 / 0
   * - clock gate SE
     - none / 57
     - none / +6011.7
     - none / +423.6
     - none / 0
   * - core_clk to axi_clk
     - 5 / 5
     - +9684.9 / +9684.9
     - +17.3 / +17.3
     - 0 / 0
   * - core_clk to ser_clk
     - 16 / 16
     - +9626.5 / +9626.5
     - +89.5 / +89.5
     - 0 / 0
   * - input port to axi_clk
     - 86 / 86
     - +7359.1 / +7363.1
     - +14.9 / +13.2
     - 0 / 0
   * - input port to core_clk
     - 137 / 143
     - +835.4 / +835.4
     - +62.7 / +61.0
     - 0 / 0
   * - input port to ser_clk
     - 4 / 4
     - +795.7 / +795.7
     - none / none
     - 0 / 0
   * - lockup latch D
     - 3 / 3
     - +4736.3 / +4736.3
     - +88.9 / +88.9
     - 0 / 0
   * - lockup latch to core_clk
     - 2 / 2
     - +4497.4 / +4497.4
     - +4977.8 / +4977.8
     - 0 / 0
   * - lockup latch to ser_clk
     - 1 / 1
     - +4753.8 / +4753.8
     - +5008.6 / +5008.6
     - 0 / 0
   * - output ports
     - 210 / 213
     - +2728.2 / +2724.2
     - +117.6 / +119.3
     - 0 / 0
   * - scan_en at flop SE
     - none / 15,783
     - none / +5629.6
     - none / +36.2
     - none / 0
   * - ser_clk to core_clk
     - 20 / 20
     - +9611.5 / +9611.5
     - +97.0 / +97.0
     - 0 / 0
   * - within axi_clk, ungated end
     - 1,157 / 1,157
     - +9144.3 / +9144.3
     - +54.2 / +54.2
     - 0 / 0
   * - within core_clk, gated end
     - none / 17,914
     - none / +9108.3
     - none / +40.3
     - none / 0
   * - within core_clk, ungated end
     - 11,440 / 11,541
     - +9079.2 / +9079.2
     - +42.0 / +42.0
     - 0 / 0
   * - within ser_clk, ungated end
     - 541 / 541
     - +8952.3 / +8952.3
     - +53.3 / +53.3
     - 0 / 0

.. list-table:: Shift ends by class at FF, release 1.2's constraints / release 1.3's
   :header-rows: 1

   * - class
     - ends
     - worst setup, ps
     - worst hold, ps
     - misses
   * - SRAM inputs and other ends
     - 2,388 / 2,388
     - +9550.5 / +9550.5
     - +12.7 / +12.7
     - 0 / 0
   * - SRAM to core_clk
     - 1,007 / 1,007
     - +9537.8 / +9537.8
     - none / none
     - 0 / 0
   * - axi_clk to core_clk
     - 94 / 94
     - +9562.6 / +9562.6
     - +44.5 / +44.5
     - 0 / 0
   * - clock gate ENA
     - 57 / 57
     - +9549.9 / +9549.9
     - +114.9 / +114.9
     - 0 / 0
   * - clock gate SE
     - none / 57
     - none / +7021.8
     - none / +209.2
     - none / 0
   * - core_clk to axi_clk
     - 5 / 5
     - +9765.6 / +9765.6
     - +26.8 / +26.8
     - 0 / 0
   * - core_clk to ser_clk
     - 16 / 16
     - +9777.5 / +9777.5
     - +24.2 / +21.0
     - 0 / 0
   * - input port to axi_clk
     - 86 / 86
     - +7602.5 / +7606.3
     - +16.1 / +13.3
     - 0 / 0
   * - input port to core_clk
     - 137 / 143
     - +920.7 / +920.7
     - +22.8 / +20.0
     - 0 / 0
   * - input port to ser_clk
     - 4 / 4
     - +898.2 / +898.2
     - none / none
     - 0 / 0
   * - lockup latch D
     - 3 / 3
     - +4815.4 / +4815.4
     - +36.0 / +36.0
     - 0 / 0
   * - lockup latch to core_clk
     - 2 / 2
     - +4745.6 / +4745.6
     - +4989.7 / +4989.7
     - 0 / 0
   * - lockup latch to ser_clk
     - 1 / 1
     - +4832.5 / +4832.5
     - +4981.1 / +4981.1
     - 0 / 0
   * - output ports
     - 210 / 213
     - +2799.7 / +2795.9
     - +57.9 / +60.8
     - 0 / 0
   * - scan_en at flop SE
     - none / 15,783
     - none / +6842.8
     - none / +36.3
     - none / 0
   * - ser_clk to core_clk
     - 20 / 20
     - +9743.8 / +9743.8
     - +43.4 / +43.4
     - 0 / 0
   * - within axi_clk, ungated end
     - 1,157 / 1,157
     - +9535.5 / +9535.5
     - +17.5 / +17.5
     - 0 / 0
   * - within core_clk, gated end
     - none / 17,914
     - none / +9474.3
     - none / +14.9
     - none / 0
   * - within core_clk, ungated end
     - 10,503 / 10,604
     - +9477.7 / +9477.7
     - +16.5 / +14.6
     - 0 / 0
   * - within ser_clk, ungated end
     - 541 / 541
     - +9420.8 / +9420.8
     - +15.2 / +15.2
     - 0 / 0

No class misses setup or hold at either corner with the new constraints, so the table after a
fix would be the same: release 1.3 needs no ECO, adds no hold cell and changes no clock root or
tree. The new ends that come closest are the flops behind clock gates in core_clk (+14.9 ps
hold at FF), the ``scan_en`` pins (+36.2 ps) and the gates' SE pins (+209.2 ps at FF). The
worst shift hold stays an ungated path: +13.2 ps at SS from an AXI input port, against +14.9 ps
with release 1.2's constraints, and +12.7 ps at FF on an SRAM input, as in R09.

Sign-off of release 1.3
-----------------------

``signoff/otu4_tx_1_3.toml`` has the locked limits, the shared settings, its own two modes (the
functional constraints and ``constraints/otu4_tx_shift_1_3.sdc``) and goals committed before its
first sign-off (``fa54e00``). The first run, on ``d296a43``, passed every check but two:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 28 s
           error run: frozen.start is the final layout itself
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for otu4_tx_1_3: run once with --record, and commit it
   SIGNOFF FAIL otu4_tx_1_3 (not signed off): 29 passed; failed: frozen, record

Release 1.3's final DEF is release 1.2's byte for byte, and the frozen check refuses a start layout
that equals the final one. Release 1.2's final database cannot stand in, since the sign-off's timer
reads an older database schema than the router writes (``incompatible database schema revision
0.139 > 0.129``). The frozen table now starts from release 1.2's final netlist and keeps the ports,
every cell and connection, the clock tree and the logic; ``make release-defs`` holds release 1.3's
final DEF to R09's (``e5c7ec56...``), which keeps placement, pins, pin order, outline and wires, and
``signoff/pending`` carries a ``tool:`` row under the project's own key
``release_1_3_frozen_layout`` that says so. A ``--record`` run wrote release 1.3's figures into
``runs/signoff.csv``, and the release commit ``cad1edd`` holds them.

.. list-table:: Goals and bars of release 1.3
   :header-rows: 1

   * - figure
     - bar
     - release 1.2 (R09)
     - release 1.3 (R10)
   * - hold slack, both modes and every corner
     - at least +10 ps
     - +12.3 ps (shift, TT)
     - +12.3 ps (shift, TT), +12.7 ps (FF), +13.2 ps (shift, SS)
   * - setup slack, both modes and every corner
     - at least +100 ps
     - +149.2 ps (func, SS)
     - +149.2 ps (func, SS), +4,497.4 ps (shift, SS)
   * - cell area
     - at most 9,495.5 um2
     - 9,448.3 um2
     - 9,448.3 um2
   * - power at the workload
     - at most 106.128 mW
     - 105.600 mW
     - 105.600 mW
   * - functional insertion at SS, core_clk, axi_clk, ser_clk
     - within 2 ps of release 1.2's
     - 326.2, 311.6, 211.9 ps
     - 326.2, 311.6, 211.9 ps (``scripts/clock_report.tcl``)
   * - ends timed in shift (sign-off, SS)
     -
     - 68,506
     - 84,346, the 15,783 flop and 57 gate SE pins added
   * - exceptions
     -
     - 12
     - 11, the case analysis on ``scan_en`` gone

Sign-off excerpt of the release run (``signoff run signoff/otu4_tx_1_3.toml --release`` on
``cad1edd``):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 349 s
   PASS  bench        16 of 16 items passed, 442 s
   PASS  slack        48 of 48 items passed, 541 s
   PASS  exceptions   3 of 3 items passed, 1422 s
   PASS  constrained  19 of 19 items passed, 1424 s
   PASS  clocks       16 of 16 items passed, 1425 s
   PASS  sdc          24 of 24 items passed, 1426 s
   PASS  power        4 of 4 items passed, 1464 s
   PASS  drc          3 of 3 items passed, 1751 s
   PASS  ir           2 of 2 items passed, 1828 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otu4_tx_1_3: 31 passed; not applicable: antenna, levels, faults

The sign-off's shift figures are release 1.2's: setup +4,497.4 ps and hold +13.2 ps at SS, hold
+12.7 ps at FF, scan_clk skew at the registers 84.3 ps at SS. Its audit in shift at SS now lists
15,783 SI pins and 15,840 SE pins (every scan flop and clock gate) as timed, where R09's listed
the same SI pins and no SE pin. The run's process tree reached 25.5 GB of resident memory (24.2 GB
in the first run).

Worst shift paths
-----------------

``make path-report`` on release 1.3's layout and the release run's parasitics, shift mode:

.. list-table:: Worst shift path of each class, release 1.3 (R10 parasitics)
   :header-rows: 1

   * - class
     - check
     - startpoint
     - endpoint
     - slack, ps
   * - scan_clk
     - setup, SS
     - ``scan_lockup_0_0``
     - ``u_row_buffer.out_data[22]$_DFFE_PP_/SI``
     - +4,497.4
   * - scan inputs
     - setup, SS
     - ``scan_en``
     - ``u_lane_bank2.pack[355]$_DFF_P_/SE``
     - +5,629.6
   * - scan outputs
     - output setup, SS
     - ``u_lane_bank2.read_weight[3]$_SDFFE_PP0P_``
     - ``scan_out[6]``
     - +7,686.7
   * - scan_clk
     - hold, FF
     - ``u_lane_bank0.write_data_q[215]$_DFF_P_``
     - ``u_lane_bank0.u_sram0.u_ram/wd_in[215]``
     - +12.7
   * - scan inputs
     - hold, FF
     - ``scan_in[0]``
     - ``u_axi_regs.tti[302]$_DFFE_PP_/SI``
     - +16.7
   * - scan outputs
     - output hold, FF
     - ``u_lane_fifo2.write_code[0]$_SDFFE_PP0P_``
     - ``scan_out[7]``
     - +60.8

The worst shift setup runs through a lockup latch and two hold cells with nearly half a period to
spare; the worst ``scan_en`` setup crosses the enable's buffer tree to a lane bank flop's SE. The
worst shift hold is the functional hold of an SRAM write-data input, the same path as R09's.
Release 1.3's own checks (15 of 15, the new ``scan timing`` among them), ``make handoff-check``
(3 of 3) and ``make path-report`` (4 of 4) passed on the release run's parasitics.

DRC windows
-----------

Release 1.3 adds no cell and routes no net again, so it has no ECO window, and its sign-off DRC
drew its own sample of the unchanged layout. Run R08's record did not say whether the sign-off
DRC checked the windows that functional ECO 1 touches on release 1.1. ``scripts/eco_windows.py``
finds 7 windows of 9.9 um that ECO 1's 12 cells, its fill window and its 30 rerouted nets touch,
and ``scripts/drc_windows.py`` gives the windows that each DRC run drew:

.. list-table:: ECO 1's windows on release 1.1 (final DEF ``6caf2083...``)
   :header-rows: 1

   * - window (column, row)
     - what the ECO put there
     - drawn by R08's release run
     - drawn by ``--only drc --seed 3``
   * - 6,6
     - rerouted wire
     - yes
     - yes
   * - 6,7
     - ECO cells, fill window, rerouted wire
     - no
     - yes
   * - 7,4
     - rerouted wire
     - no
     - yes
   * - 7,5
     - rerouted wire
     - yes
     - no
   * - 7,6
     - rerouted wire
     - yes
     - no
   * - 7,7
     - ECO cells, fill window, rerouted wire
     - yes
     - yes
   * - 7,8
     - rerouted wire
     - no
     - yes

R08's release run drew 4 of the 7. ``signoff run signoff/otu4_tx_eco1.toml --only drc --seed 3 --out
build/signoff/drc_eco1_s3`` on release 1.1's layout drew the other 3, with no marker judged
(``PASS drc 3 of 3 items``), so every window that ECO 1 touches has been checked. Seed 3 was
chosen because it had drawn all three on release 1.0's layout in run R07; its draw on release 1.1
is the same 115 windows, so the sample depends on the seed alone.

Clean make signoff
------------------

A clean ``make signoff`` of ``9968d89``, the commit on which this job started, ran in a fresh
clone with an empty HOME at 8 threads. It rebuilt releases 1.0 to 1.2 in 23 minutes, and release
1.0's and 1.1's final DEFs equalled R07's and R08's, but it failed twice:

- Under ``make -j 2`` the picture of ECO 1's window ran beside release 1.1's final rules and read
  a final DEF that did not exist yet (``ORD-0003``). The picture now follows the hand-off's make and
  depends on the DEF (``db18fcf``).
- Its three sign-offs side by side were killed by the kernel 13 to 18 minutes in, when the
  machine's 48 GB ran out: 48.3 GB were in use, and the three runs' process trees held 17.3, 21.6
  and 16.7 GB. Their timing sessions lived on as orphans and were stopped by hand. ``make
  signoff`` now starts a sign-off only while another one fits in the free memory at
  ``SIGNOFF_PEAK_GB`` and waits for that much to be free before each start, so this machine
  runs the four one at a time.

The run was stopped after 46 minutes, in its own checks.

The final clean ``make signoff`` ran on the release commit ``cad1edd`` in a fresh clone with an
empty HOME at 8 threads, from 03:34 to 06:49 (3 h 14 min). Beside it, for its first 75 minutes, ran
the release run R10, a CI run of ``.ci/run`` and the checks of release 1.3 in the working tree.

- All four layouts were rebuilt in 40 minutes, and ``make release-defs`` found the final DEFs of
  releases 1.0, 1.1 and 1.2 equal to R07's, R08's and R09's and release 1.3's equal to R09's.
- The four sign-offs ran one at a time (44 GB free, 25 GB a run at that commit) and each gave
  ``SIGNOFF PASS``: release 1.0 in 27.8 minutes, 1.1 in 30.5, 1.2 in 27.9 and 1.3 in 24.9.
- The largest resident memory of each run's process tree was 25.1, 28.4, 26.3 and 24.7 GB, and
  the machine had at most 34.9 GB in use over the whole run. Release 1.1's 28.4 GB is above the
  25 GB of ``cad1edd``, so the Makefile now takes 29 GB a run; on this machine that is one run
  at a time, as in this run.
- Release 1.3's own checks gave 15 of 15, ``make handoff-check`` 3 of 3 and ``make path-report``
  4 of 4, and ``make scan-timing-on-1.2`` found the count failing on release 1.2's constraints, as
  it must. The run ended with exit status 0.

Later commits change documents and the Makefile's memory bound only.

What failed or was not checked
------------------------------

- The first sign-off of release 1.3 failed ``frozen`` and ``record``, as above.
- The frozen check does not judge release 1.3's placement, pins, pin order, outline or wires
  against release 1.2; the byte-for-byte DEF comparison of ``make release-defs`` stands in
  (``signoff/pending``, ``release_1_3_frozen_layout``).
- The clean ``make signoff`` of ``9968d89`` failed, as above; its own checks did not finish.
- The count and the class table take the worst path of each end; a second path to the same end
  from another class is not counted. No class has a miss, so no miss can hide behind another.
- The lockup latches are checked at D; the count does not look at their Q paths beyond the next
  flop's SI, which the class table covers.
- core_clk insertion stays 13.4 ps over release 1.1's (H5, ``signoff/pending``), since release 1.3
  changes no tree.
