PHY black-box view
==================

The four lanes of ``otu4_tx`` end at the receiving PHY, which samples each
40-bit lane word on the rising edge of the lane's own ``fwd_clk``. The PHY is
delivered to you as a black box named ``otl4_phy_tx``. It has the pins of the
four lanes and nothing else, so that a chip-level timer and a chip-level
simulation can close the lane interface without the PHY's own design.

=============================  ===================================================
File                           Contents
=============================  ===================================================
``views/phy_tx_lanes.lib``     Liberty cell with the setup and hold arcs of every
                               data pin against its lane's ``fwd_clk``
``views/phy_tx_lanes.lef``     Macro outline, pins and obstructions
``views/phy_tx_lanes.sv``      Behavioural model that takes the lane words and
                               checks setup and hold
=============================  ===================================================

All three files have the same 164 input pins, and the LEF places them in the
order of the block's pins on the notch edge. The files are generated from the
block's final layout, as described under `Rebuilding the views`_.

Pins
----

================  =====  ======  ===============================================
Pin               Width  Dir     Use
================  =====  ======  ===============================================
``lane0_data``    40     input   lane 0 word, bit 0 first on the wire
``lane1_data``    40     input   lane 1 word
``lane2_data``    40     input   lane 2 word
``lane3_data``    40     input   lane 3 word
``fwd_clk``       4      input   forwarded clock of each lane, a clock pin
================  =====  ======  ===============================================

Every pin presents 10 fF, which is the load that the block's output limits
assume. The view has no supply pins. ``ser_clk`` and ``ser_rst_n``, which the
block takes from the SerDes transmit clocking, are not part of this view.

Pin order and placement
-----------------------

The macro is 118.8 um wide and 118.8 um high, which is the whole notch that
the block's L leaves for the SerDes quad's transmit clocking and test block.
Its pins are M4 shapes of 0.192 um by 0.024 um on its left edge, at a pitch
of 0.48 um, with a gap of 6.0 um between lanes. Lane 0 is at the top. Each
lane runs from bit 0 down to bit 39, with ``fwd_clk`` between bits 19 and 20,
which is the order of the block's notch edge.

The macro's lower-left corner belongs at the block's notch corner, (118.8,
118.8) in the block's coordinates. The macro then fills the notch, its left
edge abuts the notch edge, and every PHY pin stands on the same M4 track as
the block pin that drives it, so each lane net is a straight M4 wire. The gap
between lane 1 and lane 2 is wider than the others because the block's
``ser_clk`` and ``ser_rst_n`` pins stand there.

======  =================  ===========================  =====================
Lane    Pin positions      ``fwd_clk`` pin, y in the    Data pins, y in the
        along the edge     macro (um)                   macro (um)
======  =================  ===========================  =====================
0       0 to 40            100.428                      110.028 to 90.828
1       41 to 81           75.228                       84.828 to 65.628
2       82 to 122          43.548                       53.148 to 33.948
3       123 to 163         18.348                       27.948 to 8.748
======  =================  ===========================  =====================

Add 118.8 um to a y in the macro to get the y of the block pin, for example
228.828 um for ``lane0_data[0]``.

M1 to M7 are obstructed over the whole macro, except a 0.4 um strip of M4
along the pin edge, so that the lane wires reach the pins from the left.

Timing arcs
-----------

The Liberty file uses ps and fF. Each data pin has two arcs to its own lane's
clock, and both apply to rising and falling data:

===================  ================  ================  ========
Data pins            Related pin       Arc               Value
===================  ================  ================  ========
``lane0_data[*]``    ``fwd_clk[0]``    ``setup_rising``  300 ps
``lane0_data[*]``    ``fwd_clk[0]``    ``hold_rising``   250 ps
``lane1_data[*]``    ``fwd_clk[1]``    same pair         300, 250 ps
``lane2_data[*]``    ``fwd_clk[2]``    same pair         300, 250 ps
``lane3_data[*]``    ``fwd_clk[3]``    same pair         300, 250 ps
===================  ================  ================  ========

These figures are the PHY's requirement at its pins, not a characterised
delay, so the same file serves the slow (SS, 0.63 V, 100 C) and fast (FF)
corners and any other. In a timer with several corners, read the file once for
each corner, for example ``read_liberty -corner slow views/phy_tx_lanes.lib``
and again with ``-corner fast``. The cell is marked ``dont_touch`` and
``dont_use``.

Because ``fwd_clk`` is ``ser_clk`` inverted, its rising edge falls in the
middle of each 1.431 ns bit. A lane word therefore has about 715 ps on either
side of the edge, less the pin spread of the lane and the clock uncertainty,
against the 300 ps and 250 ps that the PHY needs.

Behavioural model
-----------------

The model takes each lane's word on the rising edge of that lane's
``fwd_clk`` into ``gen_lane[N].word`` and counts the words in
``gen_lane[N].word_count``. It times every change of a lane's data against
the lane's last and next clock edge. A change less than ``SETUP_PS`` (300)
before an edge counts in ``gen_lane[N].setup_violations``, and a change less
than ``HOLD_PS`` (250) after one counts in ``gen_lane[N].hold_violations``.
Each miss is reported with ``$error``, up to ``REPORT_LIMIT`` (10) per lane
and kind. Changes to or from an unknown value are not timed, so the lanes may
be unknown during reset without a report.

The model has its own ``timescale`` of 1 ps, and it needs a simulation with
delays on the lane path to say anything about setup and hold. In a zero-delay
simulation of the RTL the data changes on the falling edge of ``fwd_clk``,
half a bit from the sampling edge, and no miss is reported.

Rebuilding the views
--------------------

The three views are generated by ``scripts/phy_views.py`` from the block's
final DEF, and the first line of each file says so. Do not edit them by hand.
The script takes the notch from the inner corner of the die area and the pins
from the DEF's lane pins. It stops without writing a file unless all 164 lane
pins are on M4, end on the notch edge, lie on M4 tracks and follow the PHY's
lane order. It sizes the macro to the notch and mirrors each block pin across
the notch edge into the macro.

``make release`` (or ``make handoff``) writes the views of the release's
layout to ``build/release_2_0/handoff/phy_tx_lanes.lef``, ``.lib`` and ``.sv``.
The sign-off's ``rebuilt`` check fails unless the committed files in
``views/`` equal them, so after a new layout you regenerate the committed
views from it::

    python3 scripts/phy_views.py --def build/release_2_0/pnr/final.def --out views

Checking the views
------------------

Run the check from the repository root after placement::

    python3 tests/check_phy_view.py
    python3 tests/check_phy_view.py --def build/release_2_0/pnr/final.def

It reads the lane pins and the die area of the placed DEF
(``build/pnr/2_place.def`` unless you give ``--def``) and the three views,
and fails unless:

- the LEF, the Liberty cell and the model have exactly the block's 164 lane
  pins, all inputs,
- the LEF pins, read from top to bottom, are in the block's order along the
  notch edge,
- the macro fits the notch, and no LEF shape lies outside the macro,
- with the macro's lower-left corner at the notch corner, every PHY pin is an
  M4 shape at the macro's left edge, at the y of its block pin within 0.5 nm,
  and every block pin is on M4, on an M4 track and on the notch edge,
- every Liberty pin has 10 fF, every ``fwd_clk`` bit is a clock, and every
  data bit has a 300 ps ``setup_rising`` and a 250 ps ``hold_rising`` arc to
  its own lane's ``fwd_clk``.

The last line is ``PHY VIEW PASS`` or ``PHY VIEW FAIL``, with exit status 0,
1 for a mismatch, or 2 when a file cannot be read. ``make own-checks`` runs
it on the final layout. ``tests/own_checks_selftest.sh`` runs it on three bad
views, each of which must fail:

==========================================  ====================================
Bad view in ``tests/cases/``                Fault
==========================================  ====================================
``phy_view_narrow_lane.sv``                 ``lane3_data`` is one bit short
``phy_view_shifted_pin.lef``                ``lane2_data[7]`` is one M4 track
                                            (48 nm) above its block pin
``phy_view_too_large.lef``                  the macro is 125 um high, 6.2 um
                                            more than the notch
==========================================  ====================================
