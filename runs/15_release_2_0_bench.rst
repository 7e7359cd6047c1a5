Release 2.0 signed off again with the pending-request check
==========================================================

Run R15 signs release 2.0 off again on commit ``bc98725``, whose only change to what is built or
simulated is one more check in the testbench's ``test=reset_core``. The RTL, the constraints and
the flow are those of run R14, so ``make release`` at 8 threads built the same layout: the final
DEF's sha256 is ``4ff35d151eb94f48d937916d934d0640b51de33d184942b196561fbffe095080`` again.

.. image:: 15_release_2_0_bench.png

The testbench
-------------

No test had an error request pending when a core reset came, so RTL whose core reset left the
request register ``err_request`` set (the clear in ``rtl/axi_regs.sv`` left out) passed every
test: the request went into frame 0 after the reset. ``test=reset_core`` now writes ERR_INSERT
with all three kinds a few cycles before each of two more core resets, and checks that no frame
checked after the reset carries a FAS, BIP-8 or payload insertion and that the insertions seen
still match the requests left (OTU4 transmit framer interface, Where requests meet, row "ERR_INSERT against resets": a core reset clears the
pending requests).

.. list-table:: ``tests/run_bench.sh`` (the twelve bench runs and the unit tests), 6 threads
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - result
   * - ``rtl/`` as committed
     - all twelve runs and the three unit tests pass
   * - a copy with ``err_request <= '0;`` left out of the core reset branch
     - ``test=reset_core`` fails at both resets (``error requests pending at core reset 0 reached
       the lanes after it: 1 FAS, 1 BIP-8, 1 payload insertions``, and the same at reset 1); the
       other eleven runs and the unit tests pass

The sign-off's mutants check caught 27 of 30 and 18 of 20 mutants (90.0% and 90.0%), as in R14,
and named the same five survivors; its draw does not include this fault.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on commit ``bc98725``, in the working build,
ran the release, the sign-off, the own checks, the hand-off checks, the path report and the rate
runs. The sign-off took 16 min:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 232 s
   PASS  slack        48 of 48 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  routing      6 of 6 items passed, 762 s
   PASS  drc          3 of 3 items passed, 869 s
   PASS  ir           2 of 2 items passed, 884 s
   PASS  mutants      2 of 2 items passed, 967 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=9576.3 ... power_mw=106.43 period_ns=1 setup_slack_ns=0.1179 hold_slack_ns=0.012132 ...
   SIGNOFF PASS otu4_tx: 31 passed; not applicable: antenna, levels, faults

Every figure equals run R14's: setup +117.9 ps (func, SS), hold +12.1 ps (FF), 106.43 mW, cell
area 9,576.3 um2, coverage 100% and 99.2%, mutants 90.0% and 90.0%. The DRC ran on 116 of the
die's 576 windows, the count of R14's run, all clean.

Own checks
----------

``make own-checks`` passed 18 of 18, ``make handoff-check`` 3 of 3 and ``make path-report`` 4 of 4:

.. code-block:: text

   FOUR-STATE PASS (rtl): 5000 samples, every control output known and the lanes at 0
   CLOCK REPORT PASS (SS): insertion, skew and the axi_clk offset within limits
   LANE TABLE PASS (SS): spread at most 13.5 ps, fwd_clk spread 2.5 ps, setup and hold met
   LANE TABLE PASS (FF): spread at most 6.8 ps, fwd_clk spread 5.6 ps, setup and hold met
   HOLD CELLS PASS: 3703 hold cells, 230.1 um2, 0.2056 mW, within 0.5 of the baseline's 13014 cells and 0.8232 mW
   SPARE CELLS PASS: 1150 spare cells in 61 tiles, 55 flops, 99.873 um2 of 189 um2, every input tied and every output open
   OWN CHECKS SELFTEST PASS: 58 bad inputs, each failed as it should

``make bench-rate`` passed its ten rate runs. ``make signoff`` ended with 6 passed, 0 failed.
The layout picture above, from ``make picture``, is byte for byte R14's.

What was not run or is open
---------------------------

The open items of run R14 stand, since the layout is the same: 212 of the L's 432 DRC windows are
unchecked, the five mutants above survive, and the SRAM views, IR supplies and the reset inputs'
minimum high time are as the README says. The mutant above was run in the simulator alone, not
through the sign-off's own bench, which takes the committed RTL.
