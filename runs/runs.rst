Runs
====

Each run that decided something, with its stage reached and main figures. Slack is in ps at the
worst scene of the slow corner (setup) and of either corner (hold); area is the standard-cell area
as placed in um2. Cells as placed are counted after global placement and its repair, scan flops
included and taps, fill, tree and hold buffers left out (``scripts/cell_count.py`` from R07 on).
Records: ``01_first_synthesis.rst`` (R01 to R03), ``04_first_route.rst`` (R04),
``05_first_signoff.rst`` (R05), ``06_signoff.rst`` (R06), ``07_release.rst`` (R07) and
``08_release_1_1.rst`` (R08), ``09_release_1_2.rst`` (R09), ``10_release_1_3.rst`` (R10), ``11_release_1_4.rst`` (R11), ``12_release_1_5.rst`` (R12), ``13_release_1_6.rst`` (R13), ``14_release_2_0.rst`` (R14a, R14) and ``15_release_2_0_bench.rst`` (R15).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - cells as placed
   * - R01 (depth 16, 250 um)
     - ``c02a009``
     - placement
     - +91.7
     - 0
     - not run
     - not run
     - not run
     - 9,855
     - 53,435 (trial outline, earlier count)
   * - R02 (depth 10, 250 um)
     - ``c02a009``
     - placement
     - +99.0
     - 0
     - not run
     - not run
     - not run
     - 9,350
     - 51,329 (trial outline, earlier count)
   * - R03 (depth 8, 250 um)
     - ``c02a009``
     - placement
     - +94.6
     - 0
     - not run
     - not run
     - not run
     - 9,079
     - 49,015 (trial outline, earlier count)
   * - R04 (depth 16, 250 um)
     - ``4f0ff35``
     - GDS, sign-off timing and routing groups
     - +72.4
     - 0
     - +2.9
     - 0
     - 0 router violations
     - not recorded
     - not counted
   * - R05 (depth 8, 237.6 um)
     - ``5cc3b41``
     - full sign-off, own checks
     - +104.1
     - 0
     - +9.3
     - 0
     - 0
     - 9,894
     - not counted
   * - R06 (depth 8, 237.6 um)
     - ``f2dd52b``
     - full sign-off (PASS), own checks
     - +140.5
     - 0
     - +8.6
     - 0
     - 0
     - 9,795
     - not counted
   * - R07 (depth 8, 237.6 um)
     - ``e41568d``
     - full sign-off with ``--release`` (PASS), own checks, hand-off checks
     - +150.5
     - 0
     - +14.5
     - 0
     - 0
     - 10,325
     - 50,305
   * - R08 (release 1.1, functional ECO 1 on R07's layout)
     - ``03641be``
     - full sign-off of release 1.1 with ``--release`` (PASS), own checks, hand-off checks
     - +105.1
     - 0
     - +14.5
     - 0
     - 0
     - 10,326
     - 50,305 and 12 ECO cells
   * - R08, clean ``make signoff`` of ``07258c4``
     - ``07258c4``
     - clean clone, both releases rebuilt and signed off (PASS, PASS), own checks, hand-off checks,
       path report; 2 h 41 min at 8 threads, one release after the other; final DEFs equal R07's
       and R08's
     - +105.1
     - 0
     - +14.5
     - 0
     - 0
     - 10,326
     - 50,305 and 12 ECO cells
   * - R09 (release 1.2)
     - ``6c022d9``
     - full sign-off of release 1.2 with ``--release`` (PASS), own checks, hand-off checks,
       path report; 2,406 hold cells against 13,014
     - +149.2
     - 0
     - +12.3
     - 0
     - 0
     - 9,448
     - 50,397
   * - clean ``make signoff`` of ``9968d89``
     - ``9968d89``
     - clean clone, empty HOME, 8 threads: releases 1.0 to 1.2 laid out in 23 minutes, release
       1.0's and 1.1's final DEFs equal to R07's and R08's; FAILED: release 1.1's ECO picture ran
       before its final DEF under ``make -j 2``, and the three sign-offs side by side were killed
       by the kernel 13 to 18 minutes in, when the 48 GB machine ran out (peak 48.3 GB in use;
       16.7, 21.6 and 16.7 GB in the three runs' process trees); stopped after 46 minutes.
       Fixed in ``db18fcf``
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - 9,448
     - 50,397
   * - R10 (release 1.3)
     - ``cad1edd``
     - full sign-off of release 1.3 with ``--release`` (PASS, 31 checks), own checks, hand-off
       checks, path report; release 1.2's layout under the shift and capture constraints, final
       DEF equal to R09's; 25.5 GB peak in the run's process tree. A first run on ``d296a43``
       failed ``frozen`` and ``record``
     - +149.2
     - 0
     - +12.3
     - 0
     - 0
     - 9,448
     - 50,397
   * - clean ``make signoff`` of ``cad1edd``
     - ``cad1edd``
     - clean clone, empty HOME, 8 threads, 3 h 14 min: four layouts rebuilt, final DEFs of releases
       1.0 to 1.2 equal to the released ones and 1.3's to R09's; four sign-offs one at a time, all
       PASS; release 1.3's own checks 15 of 15, hand-off checks 3 of 3, path report 4 of 4; peak 24.7 to
       28.4 GB a sign-off, 34.9 GB on the machine
     - +149.2
     - 0
     - +12.3
     - 0
     - 0
     - 9,448
     - 50,397
   * - R11 trial (seven tiles)
     - ``f8490be``
     - ``--only`` structure, equiv, rtl, gatesim, constrained, electrical, frozen, lvs and the own
       checks on a copy of release 1.3 with 156 spare cells: all PASS but ``frozen``, which listed
       the six spare flops as added clock-tree sinks; with the exception written from it, PASS
     - not run
     - not run
     - not run
     - 0
     - not run
     - 9,448 + 13.1
     - 50,397
   * - R11 first layout
     - ``f8490be``
     - full sign-off with ``--record`` of 1,226 spares in 66 tiles: PASS, but 294 nets rerouted and
       84 nets of the function moved by the router (shift hold at SS +11.6 ps); built again
     - +149.8
     - 0
     - +11.6
     - 0
     - 0
     - 9,448 + 105.7
     - 50,397
   * - R11 record run
     - ``0293768``
     - full sign-off with ``--record`` of release 1.4 (1,150 spares in 61 tiles, 55 flops, the
       function's wires held): PASS, 30 checks, goals passing, 201 nets rerouted
     - +150.3
     - 0
     - +12.4
     - 0
     - 0
     - 9,448 + 99.9
     - 50,397
   * - R11
     - ``ab855ee``
     - full sign-off of release 1.4 with ``--release`` in the clean ``make signoff`` of the release
       commit (PASS, 30 checks, ``lock`` not applicable in the clone), all five final DEFs equal to
       the released ones
     - +150.3
     - 0
     - +12.4
     - 0
     - 0
     - 9,448 + 99.9
     - 50,397
   * - clean ``make signoff`` of ``ab855ee``
     - ``ab855ee``
     - clean clone, empty HOME, 8 threads, ``SIGNOFF_FLAGS=--release``, 2 h 11 min, exit status 2:
       every release rebuilt, five final DEFs equal to the released ones, release 1.4's sign-off
       PASS (R11, 26.7 GB peak, 32.2 GB on the machine), hand-off checks 3 of 3, path report 4 of
       4, own checks 19 of 20 (one self-test case expected a spare name that release 1.4 takes,
       fixed in ``0edcc56``)
     - +150.3
     - 0
     - +12.4
     - 0
     - 0
     - 9,448 + 99.9
     - 50,397
   * - clean ``make signoff`` of ``3133df4``
     - ``3133df4``
     - clean clone, empty HOME, 8 threads, ``SIGNOFF_FLAGS=--release``, 129 min, exit status 0:
       every release rebuilt, five final DEFs equal to the released ones, release 1.4's sign-off
       PASS (30 checks), own checks 20 of 20, hand-off checks 3 of 3, path report 4 of 4; peak
       memory not recorded
     - +150.3
     - 0
     - +12.4
     - 0
     - 0
     - 9,448 + 99.9
     - 50,397
   * - R12 first layout
     - ``3133df4``
     - release 1.5's stage without the FAS error's buffers: frozen, structure, equiv, rtl,
       gatesim, constrained and lvs PASS, electrical FAIL (16 slews of 450 ps)
     - not run
     - not run
     - not run
     - 0
     - not run
     - 9,448 + 99.9
     - 50,397
   * - R12 record
     - ``4804885``
     - ``--record`` with ``--only`` on the figure checks of release 1.5 (41 spares rewired, 88 nets)
     - +150.2
     - 0
     - +12.4
     - 0
     - not run
     - 9,448 + 99.9
     - 50,397
   * - R12
     - ``81e8f56``
     - full sign-off of release 1.5 with ``--release`` in the working build: PASS, 31 checks,
       goals and frozen table passing, 88 nets rerouted, no cell added, removed, resized or moved
     - +150.2
     - 0
     - +12.4
     - 0
     - 0
     - 9,448 + 99.9
     - 50,397
   * - R13 first layout
     - ``2fef186``
     - release 1.6's stage below V4 (33 spares, 68 nets, V4 and above held): frozen, structure,
       equiv, rtl, lvs, electrical, constrained and gatesim PASS
     - not run
     - not run
     - not run
     - 0
     - not run
     - 9,448 + 99.9
     - 50,397
   * - R13 record
     - ``bd39bfd``
     - ``--record`` with ``--only`` on the figure checks of release 1.6, and ``--only placement``
       for the area figures that the first left out
     - +150.1
     - 0
     - +12.4
     - 0
     - not run
     - 9,448 + 99.9
     - 50,397
   * - R13 try
     - ``7b784d7``
     - full sign-off of release 1.6 with ``--release``: 30 checks passed, ``record`` failed on the
       three area figures missing from ``runs/signoff.csv``
     - +150.1
     - 0
     - +12.4
     - 0
     - 0
     - 9,448 + 99.9
     - 50,397
   * - R13
     - ``5268606``
     - full sign-off of release 1.6 with ``--release`` in the working build: PASS, 31 checks,
       goals and frozen table with V4 to M9 held passing, 68 nets rerouted, no cell added,
       removed, resized or moved, seven masks
     - +150.1
     - 0
     - +12.4
     - 0
     - 0
     - 9,448 + 99.9
     - 50,397
   * - R14 layouts 1 to 4
     - ``5b5ecae``, working tree
     - new layout of the repaired RTL: the spare stage stopped on a tile whose free runs were too
       short (runs 1 to 3), lane 3's pins spread 86.7 ps at SS after routing (runs 1 to 3), the
       clock tree stage stopped in the scan reorder on a dont_touch net (run 4); flow's figures of
       run 1
     - +117.0
     - 0
     - +16.9
     - 0
     - 0
     - not run
     - not counted
   * - R14a
     - ``029b0e1``
     - full sign-off of release 2.0's first complete layout with ``--record``: 29 checks passed,
       ``routing`` failed on five M4 wires of four nets within 0.05 um of the notch edge
     - +118.0
     - 0
     - +12.1
     - 0
     - 0
     - 9,476 + 99.9
     - 49,681
   * - R14
     - ``253591c``
     - full sign-off of release 2.0 with ``--release`` in the working build: PASS, 31 checks,
       antenna, levels and faults not applicable; 71 nets routed again off the notch edges, 1,150
       spares added, no cell moved, removed or resized
     - +117.9
     - 0
     - +12.1
     - 0
     - 0
     - 9,476 + 99.9
     - 49,681
   * - R15
     - ``bc98725``
     - full sign-off of release 2.0 with ``--release`` in the working build, with the testbench's
       check of error requests pending at a core reset: PASS, 31 checks, antenna, levels and faults
       not applicable; the same final DEF as R14
     - +117.9
     - 0
     - +12.1
     - 0
     - 0
     - 9,476 + 99.9
     - 49,681
