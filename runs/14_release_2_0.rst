Release 2.0: a new layout of the repaired RTL
=============================================

Run R14 is release 2.0, a new layout of the RTL with two faults of release 1.6 repaired (design
review rows F1 and F2) and ECO 1 and ECO 2 folded into it. The lane banks now hand over word by
word as one 120-word ring per lane, with a credit for each group read, so a mapper at the average
rate keeps its start-up lead of 57 to 60 words and gets no ODU-AIS, and every reset output that
asserts at once now reaches only flops that it clears. ``make release`` built it at 8 threads in
the working build: synthesis, floorplan, placement, clock trees, routing and the ECO stage in
``build/pnr``, then 1,150 spare cells in the fill and every hand-off view in
``build/release_2_0``. Every mask is new.

.. image:: 14_release_2_0.png

The RTL
-------

The testbench's new rate runs failed on release 1.6's RTL and pass on release 2.0's:

.. list-table:: Rate runs (``make bench-rate``)
   :header-rows: 1
   :widths: 34 33 33

   * - run
     - release 1.6's RTL
     - release 2.0's RTL
   * - ``test=even_rate``, 60 frames, seeds 21 and 22
     - 30 of 62 frames ODU-AIS, AIS_COUNT 30, ROW_DROP_COUNT 38
     - every frame whole
   * - ``test=even_late_row``, gaps of 100 to 1,500 cycles, seeds 23 and 24
     - 3 ODU-AIS frames before the first gap, and ODU-AIS again after every gap
     - whole frames again after each late row; gaps of 100 and 160 give none, later gaps of the
       list add up and give one or two ODU-AIS frames each
   * - ``test=even_late_row``, one gap of 400 cycles, seeds 27 to 30
     - fails as the run above
     - no ODU-AIS and no dropped row (blocks 67 to 571 of the frame)
   * - ``test=backlog_gap``, 12 gaps up to 400 cycles, seeds 25 and 26
     - ODU-AIS after gaps of 240 and of 85 cycles
     - no ODU-AIS, no dropped row, no underrun

With one gap in the mapper's production from the state after a reset, an even mapper passed at
440 cycles and gave ODU-AIS at 460 (blocks 215 and 309, seeds 41 and 42), and a mapper that makes
its gaps up passed at 450 in every gap of seeds 51 and 52 and failed at 500. The interface states
400 cycles for both. The ring held 57 to 60 words at every row wait of the even mapper before any
gap (a probe build of the simulator, not kept).

The reset assertion unit test (``tests/reset_assert_tb.sv``, 200 resets between core_clk edges)
failed 155 trials on release 1.6's RTL and passes all 200. The first build of the ring met the
SRAM wrapper's assertion on a read and a write of one single-port bank in one cycle at 1,528 ns of
the workload run; the reader now waits for the pack register's write (review row N1). The lane
bank unit test (``tests/lane_bank_tb.sv``) passes 11 of 11 checks and failed on four mutations of
the lane bank: a level flag that reads level 1 as zero, ``group_freed`` at the wrong word, the
urgent bound at 7 words and the reader starting at 59 words.

The testbench's AXI check now lets ``axi_phase`` run up to the third core edge of an AXI reset,
where the divider stops on the synchronized reset; every other test, run, check and seed is as
before. The sign-off's mutants check drew 30 and 20 mutants: 27 and 18 caught (90% and 90%).
Its survivors are a level flag bit in lane bank 0 (now caught by the lane bank unit test, which is
not among the sign-off's benches), a constant bit of the gearbox's shifted copy, lane 1's
registered return in the sequencer (the lanes read in step, so one lane's returns change nothing
that a port shows), ``axi_phase_q`` stuck in the AXI logic reset's clear condition, and lane bank
2's reset of ``write_enable_q``.

The layout
----------

Six layout runs were made, each in the working build at 8 threads:

- Run 1. The first layout met setup and hold in the flow's reports, but its spare stage stopped: tile
   t01_09 had 143 free sites, in runs too short for the AO22. After routing, lane 3's data pins
   spread over 86.7 ps at SS against the 60 ps limit (lane 3's latest bit at 439.0 ps).
- Runs 2 and 3. Each tile's clusters are now placed in trial, widest cell first, before the tile is
   taken, before a flop place is kept and before a second cluster goes in; run 2 still stopped on
   tile t08_03, whose flop took the run that its AO22 needed, and run 3 (hold repair kept off the
   lane output nets) on the same tile, with lane 3's spread unchanged. Timing driven global
   placement had rebuffered all 40 of lane 3's output paths (inverters and buffers named
   ``rebuffer*``, up to three cells on one path), and by the end of routing the one on bit 14 was
   an HB3xp67 of 78 ps.
- Run 4. The nets from every lane output flop to its pin are now dont_touch from the port buffers on.
   The clock tree stage then stopped in the scan reorder (``ODB-0373``, a connection to a
   dont_touch net).
- Run 5. The nets are now dont_touch through global placement too, and free only while the chains are
   stitched and ordered again. This layout met every target in the flow's own reports (lane spread
   9.1 to 14.4 ps at SS), and its sign-off, run R14a with ``--record``, passed 29 checks and failed
   ``routing`` alone:

   .. code-block:: text

      FAIL  routing      5 of 6 items passed, 1444 s
              fail rules/Metal_Spacing/M4: 5 in .../routing/violations.txt: _024911_ and
              obstruction: ... at 118.769 120.396 um, _024911_ and obstruction: ... at 118.769
              124.380 um, _025286_ and obstruction: ... at 118.779 119.052 um and 2 more

   Four nets (``_024911_``, ``_025286_``, ``net1188``, ``net7318``) ran M4 wires to within 0.05 um
   of the notch's vertical edge, between the L's inner corner and the lowest lane pin. The
   sign-off holds wires to the spacing rule against the die edge, and the router drew them up to
   the edge, since the notch's obstructions stand 0.1 um off it to leave the lane pins clear. The
   ECO stage now puts a 0.1 um obstruction band on M1 to M7 along both notch edges, outside the
   span of the edge pins plus 1 um, and routes again the signal nets whose wiring reaches over a
   band (71). Clock nets keep their routes, and the detailed route found no violation.
- Run 6 is run R14 below, from the ECO stage on.

.. list-table:: Release 2.0's layout before and after the fixes (flow's reports, SS)
   :header-rows: 1

   * - figure
     - layout run 1
     - R14
   * - lane 3 data, latest arrival
     - 439.0 ps (spread 86.7 ps)
     - 347.7 ps (spread 14.4 ps)
   * - setup, func SS
     - +117.0 ps
     - +116.7 ps
   * - hold, func FF
     - +16.9 ps
     - +16.7 ps
   * - ``routing`` violations in sign-off
     - not signed off (layout run 5: 5, in R14a)
     - 0

Sign-off
--------

``signoff run signoff/otu4_tx.toml --release -j 8`` on commit ``253591c``, in the working build,
took 27 min:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 238 s
   PASS  slack        48 of 48 items passed, 271 s
   PASS  routing      6 of 6 items passed, 1248 s
   PASS  ir           2 of 2 items passed, 1269 s
   PASS  gatesim      24 of 24 items passed, 1354 s
   PASS  drc          3 of 3 items passed, 1555 s
   PASS  mutants      2 of 2 items passed, 1631 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otu4_tx: 31 passed; not applicable: antenna, levels, faults

``antenna`` is not applicable because the kit has no antenna rules. The record check held the
figures to those of run R14a in ``runs/signoff.csv`` (written by R14a's ``--record``).

.. list-table:: Release 2.0 (R14) against release 1.6 (R13), sign-off figures
   :header-rows: 1

   * - figure
     - R13
     - R14
   * - setup slack, func SS
     - +150.1 ps
     - +117.9 ps
   * - hold slack, worst (FF)
     - +12.4 ps (shift, SS)
     - +12.1 ps (FF, both modes)
   * - cell area, spares included
     - 9,548.2 um2
     - 9,576.3 um2
   * - power at the workload (TT)
     - 105.705 mW
     - 106.430 mW
   * - static IR drop
     - 5.04 mV
     - 5.09 mV (0.73%)
   * - frozen: cells added, removed, resized, moved
     - 0, 0, 0, 0 against release 1.4
     - 1,150 (the spares), 0, 0, 0 against ``build/pnr``'s layout
   * - coverage, lines and branches
     - 99.9%, 99.2%
     - 100%, 99.2%
   * - mutants, all and control
     - 93.3%, 90.0%
     - 90.0%, 90.0%

The worst setup path at SS is now the AIS counter of the AXI registers (``ais_count[1]`` to
``ais_count[31]``, +117.9 ps). The wiring is 600,103 um long with 585,921 vias.


Own checks
----------

``make own-checks`` ran on R14's layout and parasitics: 18 passed, 0 failed. Its first run came before the
sign-off had written its power report, so its hold-cell count could not run and failed ("cannot read
the power report"); run alone after the sign-off it passed, and the second ``make own-checks``
counts it with the rest. ``make handoff-check`` passed 3 of 3 (the SS view agrees with the block at
1,653 figures within 5%) and ``make path-report`` wrote the worst path of each class in all four of its runs.

.. code-block:: text

   CLOCK REPORT PASS (SS): insertion, skew and the axi_clk offset within limits
   LANE TABLE PASS (SS): spread at most 13.5 ps, fwd_clk spread 2.5 ps, setup and hold met
   LANE TABLE PASS (FF): spread at most 6.8 ps, fwd_clk spread 5.6 ps, setup and hold met
   SCAN TIMING PASS: every chain member, lockup latch and clock gate is timed in shift at SS and FF
   HOLD CELLS PASS: 3703 hold cells, 230.1 um2, 0.2056 mW, within 0.5 of the baseline's 13014 cells and 0.8232 mW
   SPARE CELLS PASS: 1150 spare cells in 61 tiles, 55 flops, 99.873 um2 of 189 um2, every input tied and every output open
   SPARE ROUTES PASS: every net of the start layout keeps its wires, but the 55 clock leaves that a spare flop joined

Clock insertion at SS is 330.6 ps for core_clk (skew 37.8 ps), 331.1 ps for axi_clk (12.3 ps) and
209.3 ps for ser_clk (11.8 ps); axi_clk's leaves sit 18.2 ps after core_clk's. ``doc/lane_table.rst``
is this run's lane table.


What was not run or is open
---------------------------

- The sign-off's DRC drew 116 of the die's 576 windows, all clean. Three more runs of the DRC
  alone on R14's layout, seeds 1 to 3, drew 54, 37 and 21 windows more, all clean, so 220 of the
  L's 432 windows are checked (``scripts/drc_windows.py``) and 212 are not.
- The rate runs and the unit tests ran in the working build; the mapper gaps of 400 cycles are
  checked from the state after a reset, one gap at a time.
- The reset inputs' 6 ns minimum high time is derived, not simulated.
- The ring's level at each row wait was read in a probe build of the simulator that printed it,
  which is not kept; the testbench checks the outcome (no ODU-AIS), not the level.

