Release 1.6: ECO 2 below V4
===========================

Run R13 is release 1.6, which makes ECO 2 again on release 1.4's final database (R11, final DEF
``8214a89d...``) with V4 and every layer above it held exactly as release 1.4 has them. The
function, registers, ports and ID (``0x4F54_0002``) are release 1.5's (R12), and so are ECO 2's
RTL patch and review findings M1 to M3. Release 1.5's metal revision changes 13 masks, M1 to M7
and V1 to V6; release 1.6's changes seven, M1 to M4 and V1 to V3, and supersedes it as the
block's metal revision. ``make release-1.6`` built it into ``build/release_1_6`` at 8 threads.

.. image:: 13_release_1_6.png

The used spares' window (``eco2_window.png``): the 68 changed nets in magenta, free spares in
green, used spares highlighted under the nets, over the placed cells in grey.

The stage
---------

The stage runs in three sessions and three steps of ``scripts/eco2_wires.py``, all from
``release/release_1_6.mk``:

1. ``flow/eco2_1_6_plan.tcl`` reads release 1.4's final database, writes its netlist and runs
   ``scripts/eco2_plan.py --id-select netlist``, then makes the new connections with every wire
   left as it was and writes ``eco2_patched.def``.
2. ``eco2_wires.py cut`` lists every net whose connections change, with its release 1.4 shapes by
   layer and its class (``eco2_cut.txt``), takes off the lower piece to each lost pin of a net that
   reaches V4, and writes a layout for the route session.
3. ``flow/eco2_route_1_6.tcl`` reads that layout as a DEF, makes every other net special with its
   own shapes, so that the router can move none of them, and routes the new pieces on M2 to M4
   (M1 for pin access) from a fresh global route. No global-route guide of an unchanged net exists
   in this session, so lowering the top layer meets none.
4. ``eco2_wires.py splice`` joins the new pieces to the kept wiring and stops on any shape at V4 or
   above that the route session drew.
5. ``flow/eco2_1_6.tcl`` reads release 1.4's final database again, makes the connections, gives
   each changed net its kept wiring and new pieces, checks the result with the router's own checker
   (``detailed_route -check_only``), checks cells, extracts and times both modes at SS, TT and FF,
   and stops on a violation, an end below its target or a slew over 320 ps on a changed net.
   ``eco2_wires.py upper`` then stops the stage on any shape at V4 or above that differs from
   release 1.4's DEF.

The plan
--------

The plan found the same registers and the same FAS error net as release 1.5's: the slot tag
registers ``u_row_buffer.out_tag[2]``, ``[47:40]`` and ``[49:48]``, each driving its net from QN,
and ``_040858_`` (``NOR2x1`` ``_071765_``), equal to err_fas AND row 0 AND column 0 over all 2,048
values of those registers. Byte 0 takes ties in place of the FAS error as before, and the 16 folds
of bytes 2 and 3 and their five spare buffers are release 1.5's, on the same spares.

The ID select was searched in the netlist first. With the cones ending at the buffered port nets
and the register outputs, and with scan_en (``net185``, its port buffer's output) and test_mode
at 0, 37 existing nets are an AND of some of the select's 13 terms or its complement, each checked
over all 8,192 values; none gives the whole select (address 0 under the read-data load condition).
The plan used the two largest:

.. list-table:: Nets of the netlist in the ID select (``eco2_plan.txt``)
   :header-rows: 1

   * - net
     - driver
     - value, over all 8,192 values of the terms
   * - ``_019756_``
     - ``_050772_``
     - NOT (ARADDR[11:6] = 0 AND ARADDR[4:2] = 0)
   * - ``_019724_``
     - ``_050740_``
     - ARREADY AND ARVALID

ARADDR[5] (``net7503``, its port buffer's output) and the AXI release register
(``u_clock_reset.axi_release[1]``, QN ``_000036_``) join them in a tree of three spare gates
(``spare_t05_00_b_aoi22`` as NOR2, ``spare_t05_00_nand2_1``, ``spare_t05_00_b_nor2_1``), whose
output equals ARADDR[11:2] = 0 AND ARVALID AND ARREADY AND NOT AXI reset over all 8,192 values.
Release 1.5 built the same select from twelve gates on the port nets. The XOR2 and AO22 folds into
read data bits 0 and 1 are release 1.5's.

The plan uses 33 spares (release 1.5: 41) and changes 102 pin connections and 68 nets (release 1.5:
126 and 88). Every gate came from the nearest free spare; the farthest pin driven is 42.7 um from
its spare (``spare_t04_02_b_xor2``), and the ties of byte 0's AO32 pins are 59.7 and 64.2 um from
``spare_t05_00_b_tiehi`` and ``spare_t05_00_tiehi``, since the spares nearer byte 0 serve the ID
tree no longer and their ties are taken by other pins. No change needed a spare out of reach.

.. list-table:: Spares used (33, from ``eco2_plan.txt``); distance to the farthest pin driven
   :header-rows: 1
   :widths: 28 12 40 10 10

   * - spare
     - role
     - drives
     - tile
     - um
   * - ``spare_t02_04_xor2``
     - XOR2
     - ``u_overhead_insert.out_data[108]$_DFF_P_``
     - t02_04
     - 36.9
   * - ``spare_t03_01_b_tielo``
     - TIELO as TIE
     - ``_071766_`` ``_071770_`` ``_071772_``
     - t03_01
     - 15.7
   * - ``spare_t03_01_b_xor2``
     - XOR2
     - ``u_overhead_insert.out_data[104]$_DFF_P_``
     - t03_01
     - 35.4
   * - ``spare_t03_01_buf``
     - BUF
     - ``spare_t03_01_b_xor2`` ``spare_t03_01_xor2``
     - t03_01
     - 12.4
   * - ``spare_t03_01_xor2``
     - XOR2
     - ``u_overhead_insert.out_data[106]$_DFF_P_``
     - t03_01
     - 21.4
   * - ``spare_t03_02_ao22``
     - AO22 as OR2
     - ``u_overhead_insert.out_data[102]$_DFF_P_``
     - t03_02
     - 11.5
   * - ``spare_t03_02_aoi22``
     - AOI22 as NOR2
     - ``u_overhead_insert.out_data[111]$_DFF_P_``
     - t03_02
     - 7.9
   * - ``spare_t03_02_buf``
     - BUF
     - 6 pins
     - t03_02
     - 22.6
   * - ``spare_t03_02_inv0``
     - INV
     - ``spare_t03_02_nor2_0``
     - t03_02
     - 0.5
   * - ``spare_t03_02_inv1``
     - INV
     - ``spare_t03_02_nor2_1``
     - t03_02
     - 0.7
   * - ``spare_t03_02_inv2``
     - INV
     - ``spare_t03_02_aoi22``
     - t03_02
     - 0.9
   * - ``spare_t03_02_nor2_0``
     - NOR2
     - ``u_overhead_insert.out_data[110]$_DFF_P_``
     - t03_02
     - 8.3
   * - ``spare_t03_02_nor2_1``
     - NOR2
     - ``u_overhead_insert.out_data[105]$_DFF_P_``
     - t03_02
     - 6.1
   * - ``spare_t03_02_tielo``
     - TIELO as TIE
     - ``_071767_`` ``_071771_`` ``_071773_``
     - t03_02
     - 16.0
   * - ``spare_t03_02_xor2``
     - XOR2
     - ``u_overhead_insert.out_data[107]$_DFF_P_``
     - t03_02
     - 17.8
   * - ``spare_t03_03_ao22``
     - AO22 as OR2
     - ``u_overhead_insert.out_data[100]$_DFF_P_``
     - t03_03
     - 27.1
   * - ``spare_t03_03_b_xor2``
     - XOR2
     - ``u_overhead_insert.out_data[101]$_DFF_P_``
     - t03_03
     - 23.4
   * - ``spare_t03_03_buf``
     - BUF
     - 4 pins
     - t03_03
     - 21.3
   * - ``spare_t03_03_xor2``
     - XOR2
     - ``u_overhead_insert.out_data[99]$_DFF_P_``
     - t03_03
     - 17.6
   * - ``spare_t03_04_b_buf``
     - BUF
     - ``spare_t02_04_xor2`` ``spare_t03_04_b_xor2``
     - t03_04
     - 19.0
   * - ``spare_t03_04_b_xor2``
     - XOR2
     - ``u_overhead_insert.out_data[96]$_DFF_P_``
     - t03_04
     - 22.1
   * - ``spare_t04_02_ao22``
     - AO22 as OR2
     - ``u_overhead_insert.out_data[98]$_DFF_P_``
     - t04_02
     - 27.8
   * - ``spare_t04_02_b_buf``
     - BUF
     - ``spare_t04_02_ao22`` ``spare_t04_02_b_xor2``
     - t04_02
     - 17.1
   * - ``spare_t04_02_b_xor2``
     - XOR2
     - ``u_overhead_insert.out_data[109]$_DFF_P_``
     - t04_02
     - 42.7
   * - ``spare_t04_02_xor2``
     - XOR2
     - ``u_overhead_insert.out_data[97]$_DFF_P_``
     - t04_02
     - 27.9
   * - ``spare_t04_03_xor2``
     - XOR2
     - ``u_overhead_insert.out_data[103]$_DFF_P_``
     - t04_03
     - 40.1
   * - ``spare_t05_00_b_aoi22``
     - AOI22 as NOR2
     - ``spare_t05_00_nand2_1``
     - t05_00
     - 6.3
   * - ``spare_t05_00_b_nor2_1``
     - NOR2
     - ``spare_t05_01_ao22`` ``spare_t05_01_b_xor2``
     - t05_00
     - 18.6
   * - ``spare_t05_00_b_tiehi``
     - TIEHI as TIE
     - 6 pins
     - t05_00
     - 59.7
   * - ``spare_t05_00_nand2_1``
     - NAND2
     - ``spare_t05_00_b_nor2_1``
     - t05_00
     - 5.6
   * - ``spare_t05_00_tiehi``
     - TIEHI as TIE
     - ``_071768_`` ``_071768_``
     - t05_00
     - 64.2
   * - ``spare_t05_01_ao22``
     - AO22 as OR2
     - ``u_axi_regs.s_axi_rdata[1]$_DFFE_PP_``
     - t05_01
     - 7.6
   * - ``spare_t05_01_b_xor2``
     - XOR2
     - ``u_axi_regs.s_axi_rdata[0]$_DFFE_PP_``
     - t05_01
     - 4.6

The changed nets
----------------

``eco2_cut.txt`` lists the 68 nets with their class and their shapes in release 1.4's DEF. Ten of
them reach V4: the D nets of eight FAS bits (``_040835_``, ``_040837_``, ``_040839_``,
``_040841_``, ``_040844_``, ``_040845_``, ``_040846_`` and ``_040847_``) ran from their AOI21 up
to M5 or M6 and down to the flop's D pin, and ``_019724_`` and ``net7503`` run on M5 and M6. Each
keeps every shape at V4 and above and gives up only the lower piece at one VIA45 stack: the piece
to the lost D pin for the eight D nets, and the branch nearest the new pin for the two that only
gain one (its kept pins routed again with the new one). Every new piece starts from that stack's
landing on M4. The other 58 nets lie wholly on M4 and below and were cleared and routed again, or
had no wire yet (the used spares' own output nets).

``_040858_`` lies on M2 and M3 only in release 1.4's DEF (V1 7, M2 7, V2 7, M3 6). It does not run
on M6 and M7, as the plan's section on release 1.6 and review finding K2 took it to, so as a net
wholly on M4 and below it was cleared and routed again to the five fe buffers, without byte 0's six
pins.

.. code-block:: text

   _000036_: gains pins only; release 1.4 shapes V1 3 M2 2 V2 2 M3 1; loses 0, gains 1 pins; wholly on M4 and below: cleared, routed again
   _011426_: loses pins; release 1.4 shapes V1 7 M2 7 V2 6 M3 5 V3 2 M4 1; loses 4, gains 0 pins; wholly on M4 and below: cleared, routed again
   _019724_: gains pins only; release 1.4 shapes V1 4 M2 4 V2 4 M3 4 V3 2 M4 4 V4 6 M5 6 V5 2 M6 1; loses 0, gains 1 pins; kept at V4 and above, cut below V4 at 1 via stacks (V1 2 M2 2 V2 2 M3 2 V3 1 M4 1 taken off, 2 kept pins routed again)
   _019756_: gains pins only; release 1.4 shapes V1 3 M2 3 V2 3 M3 2; loses 0, gains 1 pins; wholly on M4 and below: cleared, routed again
   _019819_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 1 V2 2 M3 1; loses 1, gains 1 pins; wholly on M4 and below: cleared, routed again
   _019860_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 2 V2 2 M3 1; loses 1, gains 1 pins; wholly on M4 and below: cleared, routed again
   _040832_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 2 V2 4 M3 2; loses 1, gains 1 pins; wholly on M4 and below: cleared, routed again
   _040833_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 2 V2 2 M3 2 V3 2 M4 1; loses 1, gains 1 pins; wholly on M4 and below: cleared, routed again
   _040834_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 1 V2 2 M3 2 V3 2 M4 1; loses 1, gains 1 pins; wholly on M4 and below: cleared, routed again
   _040835_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 1 V2 2 M3 3 V3 2 M4 4 V4 2 M5 4 V5 2 M6 1; loses 1, gains 1 pins; kept at V4 and above, cut below V4 at 1 via stacks (V2 1 M3 1 V3 1 M4 2 taken off, 0 kept pins routed again)
   _040836_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 1 V2 2 M3 1; loses 1, gains 1 pins; wholly on M4 and below: cleared, routed again
   _040837_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 2 V2 2 M3 3 V3 4 M4 3 V4 2 M5 1; loses 1, gains 1 pins; kept at V4 and above, cut below V4 at 1 via stacks (V2 1 M3 2 V3 3 M4 2 taken off, 0 kept pins routed again)
   _040838_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 1 V2 2 M3 1; loses 1, gains 1 pins; wholly on M4 and below: cleared, routed again
   _040839_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 1 V2 2 M3 2 V3 2 M4 4 V4 2 M5 1; loses 1, gains 1 pins; kept at V4 and above, cut below V4 at 1 via stacks (V2 1 M3 1 V3 1 M4 2 taken off, 0 kept pins routed again)
   _040840_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 2 V2 4 M3 3 V3 2 M4 1; loses 1, gains 1 pins; wholly on M4 and below: cleared, routed again
   _040841_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 1 V2 2 M3 2 V3 2 M4 4 V4 2 M5 1; loses 1, gains 1 pins; kept at V4 and above, cut below V4 at 1 via stacks (V2 1 M3 1 V3 1 M4 2 taken off, 0 kept pins routed again)
   _040842_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 3 V2 4 M3 3 V3 2 M4 1; loses 1, gains 1 pins; wholly on M4 and below: cleared, routed again
   _040843_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 2 V2 2 M3 1; loses 1, gains 1 pins; wholly on M4 and below: cleared, routed again
   _040844_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 1 V2 2 M3 2 V3 2 M4 3 V4 2 M5 1; loses 1, gains 1 pins; kept at V4 and above, cut below V4 at 1 via stacks (V2 1 M3 1 V3 1 M4 1 taken off, 0 kept pins routed again)
   _040845_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 1 V2 2 M3 2 V3 2 M4 3 V4 2 M5 1; loses 1, gains 1 pins; kept at V4 and above, cut below V4 at 1 via stacks (V2 1 M3 1 V3 1 M4 1 taken off, 0 kept pins routed again)
   _040846_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 1 V2 2 M3 2 V3 2 M4 4 V4 2 M5 1; loses 1, gains 1 pins; kept at V4 and above, cut below V4 at 1 via stacks (V2 1 M3 1 V3 1 M4 2 taken off, 0 kept pins routed again)
   _040847_: single-load D net whose load moves to a fold; release 1.4 shapes V1 1 M2 1 V2 2 M3 2 V3 2 M4 3 V4 2 M5 1; loses 1, gains 1 pins; kept at V4 and above, cut below V4 at 1 via stacks (V2 1 M3 1 V3 1 M4 1 taken off, 0 kept pins routed again)
   _040858_: loses pins; release 1.4 shapes V1 7 M2 7 V2 7 M3 6; loses 6, gains 5 pins; wholly on M4 and below: cleared, routed again
   net7503: gains pins only; release 1.4 shapes V1 4 M2 5 V2 5 M3 4 V3 2 M4 2 V4 2 M5 1; loses 0, gains 1 pins; kept at V4 and above, cut below V4 at 1 via stacks (V1 1 M2 1 V2 1 M3 1 V3 1 M4 1 taken off, 1 kept pins routed again)
   spare_t02_04_tielo_net: loses pins; release 1.4 shapes V1 13 M2 17 V2 12 M3 9 V3 3 M4 2; loses 2, gains 0 pins; wholly on M4 and below: cleared, routed again
   spare_t02_04_xor2_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t03_01_b_tielo_net: loses pins; release 1.4 shapes V1 13 M2 14 V2 6 M3 4; loses 2, gains 3 pins; wholly on M4 and below: cleared, routed again
   spare_t03_01_b_xor2_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t03_01_buf_y: gains pins only; release 1.4 shapes none; loses 0, gains 2 pins; no wiring yet, routed on M1 to M4
   spare_t03_01_tielo_net: loses pins; release 1.4 shapes V1 13 M2 16 V2 12 M3 12 V3 7 M4 4; loses 3, gains 0 pins; wholly on M4 and below: cleared, routed again
   spare_t03_01_xor2_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t03_02_ao22_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t03_02_aoi22_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t03_02_buf_y: gains pins only; release 1.4 shapes none; loses 0, gains 6 pins; no wiring yet, routed on M1 to M4
   spare_t03_02_inv0_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t03_02_inv1_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t03_02_inv2_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t03_02_nor2_0_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t03_02_nor2_1_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t03_02_tiehi_net: loses pins; release 1.4 shapes V1 17 M2 18 V2 6 M3 4; loses 6, gains 6 pins; wholly on M4 and below: cleared, routed again
   spare_t03_02_tielo_net: loses pins; release 1.4 shapes V1 14 M2 17 V2 12 M3 10 V3 2 M4 1; loses 10, gains 3 pins; wholly on M4 and below: cleared, routed again
   spare_t03_02_xor2_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t03_03_ao22_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t03_03_b_tielo_net: loses pins; release 1.4 shapes V1 13 M2 16 V2 11 M3 8; loses 2, gains 0 pins; wholly on M4 and below: cleared, routed again
   spare_t03_03_b_xor2_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t03_03_buf_y: gains pins only; release 1.4 shapes none; loses 0, gains 4 pins; no wiring yet, routed on M1 to M4
   spare_t03_03_tielo_net: loses pins; release 1.4 shapes V1 14 M2 17 V2 16 M3 11; loses 7, gains 0 pins; wholly on M4 and below: cleared, routed again
   spare_t03_03_xor2_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t03_04_b_buf_y: gains pins only; release 1.4 shapes none; loses 0, gains 2 pins; no wiring yet, routed on M1 to M4
   spare_t03_04_b_tielo_net: loses pins; release 1.4 shapes V1 13 M2 15 V2 8 M3 5; loses 3, gains 0 pins; wholly on M4 and below: cleared, routed again
   spare_t03_04_b_xor2_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t04_02_ao22_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t04_02_b_buf_y: gains pins only; release 1.4 shapes none; loses 0, gains 2 pins; no wiring yet, routed on M1 to M4
   spare_t04_02_b_tielo_net: loses pins; release 1.4 shapes V1 13 M2 16 V2 10 M3 11 V3 4 M4 2; loses 3, gains 0 pins; wholly on M4 and below: cleared, routed again
   spare_t04_02_b_xor2_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t04_02_tielo_net: loses pins; release 1.4 shapes V1 14 M2 16 V2 10 M3 9 V3 2 M4 1; loses 6, gains 0 pins; wholly on M4 and below: cleared, routed again
   spare_t04_02_xor2_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t04_03_tielo_net: loses pins; release 1.4 shapes V1 14 M2 16 V2 8 M3 6 V3 2 M4 1; loses 2, gains 0 pins; wholly on M4 and below: cleared, routed again
   spare_t04_03_xor2_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t05_00_b_aoi22_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t05_00_b_nor2_1_y: gains pins only; release 1.4 shapes none; loses 0, gains 2 pins; no wiring yet, routed on M1 to M4
   spare_t05_00_b_tiehi_net: loses pins; release 1.4 shapes V1 17 M2 19 V2 11 M3 9 V3 4 M4 4; loses 4, gains 4 pins; wholly on M4 and below: cleared, routed again
   spare_t05_00_nand2_1_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t05_00_tiehi_net: loses pins; release 1.4 shapes V1 17 M2 19 V2 9 M3 6; loses 2, gains 2 pins; wholly on M4 and below: cleared, routed again
   spare_t05_01_ao22_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t05_01_b_tielo_net: loses pins; release 1.4 shapes V1 13 M2 14 V2 9 M3 8 V3 5 M4 3; loses 2, gains 0 pins; wholly on M4 and below: cleared, routed again
   spare_t05_01_b_xor2_y: gains pins only; release 1.4 shapes none; loses 0, gains 1 pins; no wiring yet, routed on M1 to M4
   spare_t05_01_tielo_net: loses pins; release 1.4 shapes V1 14 M2 15 V2 13 M3 10; loses 4, gains 0 pins; wholly on M4 and below: cleared, routed again
   changed nets 68: 10 reach V4 and are cut below it, 58 lie on M4 and below and are routed again, 0 are new; 10 via stacks start new pieces; 68 nets to route

No upper wire was left as a stub: the landing of each cut stack starts a new piece, so every kept
shape at V4 and above still leads to a pin (``eco2_splice.txt``: "none, every piece of its wiring
leads to a pin" for all ten nets).

The route trial
---------------

Before the stage was built in full, the route session ran on a copy (``build/eco2_trial_1_6``)
with two nets: ``_040858_`` and ``_040835_``, a single-load D net on M5 and M6. It read the layout
as a DEF, held 58,948 other nets as special wiring (1,171,866 shapes), and routed both nets on M2
to M4 in under a minute, with no guide error. ``_040835_``'s new piece started from its VIA45 landing
and ran on M4 and M3 to the fold's XOR2. The copy left 513 violations: 332 between held port metal
and the die's notch (below), 174 between other changed nets' old wiring and the pins that the plan
had moved, which the trial did not route again, and 7 on the two trial nets, all shorts or spacing
to tie nets whose old wiring still reached the spare input pins. The first trial also showed a short
between the held copy of ``_040835_`` and its driver's pin: a held copy must own the pins that its
kept wiring reaches, and the cut now gives them to it.

The route session and the splice
--------------------------------

The full session held 58,891 nets (1,170,898 shapes) and routed the 68 changed nets. The router
left 332 violations, all between held port metal and the notch of the L, which it takes for an
obstruction in a session read from a DEF ("No wire mends them"), and none on a new piece; the
session stops on any other. It drew M1 277, M2 1,092, M3 923, M4 284, V1 277, V2 411 and V3 182
shapes, and nothing at V4 or above.

The router ended each piece on a landing 11 nm beside the VIA45's own point. The first spliced
layout then failed the router's own check with 10 dead ends there, and a second with a joining
stretch of M4 with 10 overlaps as well. The splice now moves such an end along its track to the
via's point, inside the via's M4 enclosure, and the router's check of the spliced layout in release
1.4's database found 0 violations.

Checks on the first layout
--------------------------

The stage's first full layout (commit ``2fef186``) was checked with ``--only``, each check with its
own ``--out``, before the full sign-off: frozen 17 of 17, structure 7 of 7, equiv 6 of 6, rtl 6 of
6, lvs 7 of 7, electrical 13 of 13, constrained 19 of 19 and gatesim 24 of 24 passed.
No check failed, so the stage did not change, and no ``tool:`` row was needed.

The frozen table
----------------

Release 1.6's frozen table keeps ports, pins, pin order, outline, base layers and clock tree
against release 1.4's final DEF and holds V4, M5, V5, M6, V6, M7, V7, M8, V8, M9 and Pad. Run with
``--only frozen`` on release 1.5's final DEF before it was relied on, it failed on the upper layers:

.. code-block:: text

   FAIL  frozen       11 of 17 items passed, 190 s
           fail layer/V4: 56 changes: _000036_ (VIA45 new at 109.356 9.084), _015637_ (VIA45 new at 108.396 10.476), ...
           fail layer/M5: 56 changes: ...
           fail layer/V5: 23 changes: _040833_ (VIA56 new at 71.532 56.4), _040835_ (VIA56 gone from 63.276 48.336), ...
           fail layer/M6: 23 changes: ...
           fail layer/V6: 9 changes: _040839_ (VIA67 new at 83.152 44.304), ...
           fail layer/M7: 9 changes: ...

On release 1.6's layout it passed, 17 of 17, in the first layout's check and in R13.

The stage's own stop, ``eco2_wires.py upper``, compares every net's wiring at V4 and above and the
special nets with release 1.4's DEF. On release 1.6's layout: "every shape at V4 and above is the
base's (150727 shapes of 8892 nets, and the special nets)". On release 1.5's DEF it fails, and the
own check ``tests/upper_layers_test.sh`` holds both verdicts:

.. code-block:: text

   eco2 wires: 56 nets differ at V4 and above: added V4 175 M5 179 V5 57 M6 44 V6 24 M7 13;
     removed V4 28 M5 27 V5 8 M6 7 V6 4 M7 2
   UPPER LAYERS FAIL: wiring at V4 and above differs from the base

Masks
-----

``scripts/mask_list.py`` compares release 1.6's GDS with release 1.4's, now with the masks that the
revision may change (``--allowed M1 V1 M2 V2 M3 V3 M4``): "MASK LIST PASS: 7 metal and via masks
change (M1, V1, M2, V2, M3, V3, M4), every base layer as in release 1.4". Shapes only in one
release or the other, against release 1.4:

.. list-table:: Shapes that differ from release 1.4's GDS (``mask_list.txt``), only in 1.4 / only in the revision
   :header-rows: 1

   * - layer
     - release 1.5
     - release 1.6
   * - M1
     - 133 / 170
     - 157 / 189
   * - V1
     - 133 / 170
     - 157 / 189
   * - M2
     - 537 / 691
     - 579 / 934
   * - V2
     - 175 / 248
     - 174 / 377
   * - M3
     - 389 / 711
     - 376 / 875
   * - V3
     - 53 / 192
     - 46 / 177
   * - M4
     - 147 / 590
     - 81 / 276
   * - V4
     - 28 / 175
     - equal
   * - M5
     - 59 / 407
     - equal
   * - V5
     - 6 / 55
     - equal
   * - M6
     - 16 / 122
     - equal
   * - V6
     - 4 / 24
     - equal
   * - M7
     - 6 / 37
     - equal
   * - masks
     - 13
     - 7

M4 and V3 could not be held as well (five masks). The eight D nets' cut pieces run on M4 from the
VIA45 landing, the new pieces start on that landing, and nets routed again on M4 and below had M4
and V3 shapes (``_011426_`` and several tie nets); holding them would need a cut at V3 and new
pieces on M3 and below, which was not tried.

The bench and the planted faults
--------------------------------

Release 1.5's record could not show review finding M2's wrong-frame case on its own: its planted
fault took the FAS error from the AXI request and sent none at all. A third fault
(``tests/faults/eco2_fas_error_early.patch``) keeps the slot tag path, so every request written in
time lands in its frame, and adds a two-flop stage that puts a request held from the edge on which
the sequencer takes the frame, or the edge after, into that frame instead of the next. The bench as
it stood passed it, 17 of 17: it found frame 0's start by bisecting on the FAS error requests
themselves, so the fault only moved the start that it found by two cycles.

ECO 2's test patch now finds frame 0's start from SM_CONTROL writes, which overhead insertion takes
three cycles after the frame start, and holds a FAS error request at each edge from four before
that start to three after it, and at c16 and c600. A request held before the start must land in
frame 0, one from the start on in frame 1. On the correct copy:

.. code-block:: text

   sm control: frame 0 takes a value written on c246 but not on c247, so it starts on c244
   fas error: request held from c243, -1 cycles from frame 0's start on c244: frame 0
   fas error: request held from c244, 0 cycles from frame 0's start on c244: frame 1
   fas error: request held from c245, 1 cycles from frame 0's start on c244: frame 1

.. list-table:: ECO 2's bench, run ``fas_error_and_id`` (seed 12)
   :header-rows: 1

   * - copy
     - verdict
     - first failing line
   * - ECO 2's patched copy
     - bench 17 of 17 runs pass
     -
   * - release 1.4's RTL with ECO 2's test patch
     - bench fails, as it must
     - ``ERROR AXI read 0x000: data 0x4f540001, expected 0x4f540002``
   * - fault ``id_from_address`` (M1)
     - caught
     - ``ERROR read hold: the data of a read of 0x004 changed in 12 of 24 cycles while RREADY was low``
   * - fault ``fe_from_request`` (M2)
     - caught
     - ``ERROR fas error: request held from c240 went into 0 frames``
   * - fault ``fas_error_early`` (M2, wrong frame)
     - caught
     - ``ERROR fas error: request held from c244 went into frame 0 instead of frame 1 (start c244)``

The bench is therefore not release 1.5's unchanged: ECO 2's test patch gained the frame check, and
release 1.6's sign-off runs it on the patched copy in RTL and, through the sign-off's gate-level
check, on release 1.6's netlist. ``make eco2-faults`` on
release 1.6's commit caught all three:

.. code-block:: text

   eco2 fault id_from_address: caught, [3957.654 ns] ERROR read hold: the data of a read of 0x004 changed in 12 of 24 cycles while RREADY was low
   eco2 fault fe_from_request: caught, [48051.654 ns] ERROR fas error: request held from c240 went into 0 frames
   eco2 fault fas_error_early: caught, [81177.654 ns] ERROR fas error: request held from c244 went into frame 0 instead of frame 1 (start c244)

Release sign-off
----------------

``signoff run signoff/otu4_tx_1_6.toml --release`` ran twice in the working build. The first run,
on ``7b784d7``, passed 30 checks and failed ``record`` alone: "3 figures are not in
runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2", because the
figure run had left out the placement check. ``--record --only placement`` wrote them (commit
``5268606``), and the second run, on ``5268606``, is R13:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 353 s
   PASS  slack        48 of 48 items passed, 411 s
   PASS  lvs          7 of 7 items passed, 673 s
   PASS  equiv        6 of 6 items passed, 694 s
   PASS  routing      6 of 6 items passed, 1282 s
   PASS  gatesim      24 of 24 items passed, 1404 s
   PASS  drc          3 of 3 items passed, 1565 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otu4_tx_1_6: 31 passed; not applicable: antenna, levels, faults

It took 27 minutes. The machine's memory in use peaked at 31.9 GB, with two DRC seeds of release
1.6 running beside it, so the sign-off's own peak is lower and was not measured apart.

.. list-table:: Goals of release 1.6 (R13)
   :header-rows: 1

   * - figure
     - goal
     - R13
   * - cell area
     - at most 9,548.3 um2
     - 9,548.2 um2
   * - power
     - at most 105.8 mW
     - 105.705 mW
   * - hold slack, both modes
     - at least +10 ps
     - +12.4 ps (shift, SS)
   * - setup slack, both modes
     - at least +100 ps
     - +150.1 ps (func, SS)
   * - cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0 (68 nets rerouted)

.. list-table:: Worst slack in ps by mode and corner: release 1.4 (R11), 1.5 (R12) and 1.6 (R13), setup / hold
   :header-rows: 1

   * - scene
     - release 1.4
     - release 1.5
     - release 1.6
   * - func SS
     - 150.3 / 40.3
     - 150.2 / 40.3
     - 150.1 / 40.3
   * - func TT
     - 311.6 / 25.9
     - 311.7 / 25.9
     - 311.0 / 25.9
   * - func FF
     - 350.1 / 12.8
     - 350.5 / 12.8
     - 350.6 / 12.8
   * - shift SS
     - 795.7 / 12.6
     - 795.7 / 13.3
     - 795.7 / 12.4
   * - shift TT
     - 861.3 / 12.4
     - 861.3 / 12.4
     - 861.3 / 12.5
   * - shift FF
     - 898.2 / 12.8
     - 898.2 / 12.8
     - 898.2 / 12.8

Power is 105.705 mW against release 1.4's 105.689 mW, IR drop 0.72% (5.04 mV), and 586,683 um of
wire against release 1.4's. The router's violations and the sample of DRC windows are 0.

The new paths, timed by the stage on its own extraction (``5_eco_summary.txt``), in ps:

.. list-table:: New paths by start, setup / hold
   :header-rows: 1

   * - start
     - SS
     - TT
     - FF
   * - slot tag registers into bytes 2 and 3
     - 176.1 / 251.4
     - 448.7 / 170.9
     - 599.4 / 124.3
   * - ``s_axi_araddr`` (AXI input budget)
     - 274.7 / 144.6
     - 485.4 / 92.2
     - 599.6 / 61.4
   * - ``s_axi_arvalid`` (AXI input budget)
     - 479.9 / 182.0
     - 645.2 / 115.9
     - 732.6 / 76.5
   * - ARREADY register
     - 1,449.9 / 264.8
     - 1,627.9 / 175.4
     - 1,722.7 / 122.7
   * - AXI release register
     - 466.0 / 224.3
     - 620.1 / 156.2
     - 699.9 / 114.0

In shift the paths through the used spares keep 39.4 ps of hold or more at every corner. The
worst slew on a changed net at SS is 287.1 ps, against 320 ps (release 1.5's final layout: 240.9 ps);
no path needed a spare buffer beyond the five on the FAS error.

Own checks and hand-off
-----------------------

``make checks-1.6`` ran the own checks, the hand-off checks and the path report on R13's
parasitics. On the first pass 23 own checks passed and one did not run: the wiring check at V4
and above got an empty list of LEF files, because ``R16_LEFS`` was defined in the make rules after
the own checks' list, which takes its value at once. The definition moved to the top of
``release/release_1_6.mk`` (commit after R13), and the check, run again with the same command line,
passed. The clean ``make signoff`` runs the whole list again.

.. list-table:: Release 1.6's own checks (R13's parasitics)
   :header-rows: 1

   * - check
     - result
   * - four-state, RTL and final netlist
     - 5,000 samples each, every control output known
   * - scan shift and chain rules
     - 8 chains of 1,972 to 1,973 flops, 15,783 flops, each shifted and checked
   * - scan timing
     - every chain member, lockup latch and clock gate timed in shift at SS and FF
   * - clock trees, SS and FF
     - core_clk skew 42.8 ps, insertion 326.3 ps (SS); axi_clk 12.3 and 311.7 ps; ser_clk 21.0 and
       211.9 ps; axi_clk against core_clk 7.0 ps
   * - lane table, SS and FF
     - spread at most 28.5 ps (SS) and 14.3 ps (FF); fwd_clk lane to lane 2.9 and 2.6 ps
   * - clock trees and lanes against release 1.4
     - insertion and skew within +0.1 ps, lane spreads 0.0 ps (bars 2 ps and 1 ps)
   * - spare cells
     - 1,150 spares in 61 tiles, 33 used as their rows give, every free input tied and every free
       output open
   * - hold cells
     - 2,406 hold cells, 0.1297 mW, within half of release 1.1's 13,014 cells and 0.8232 mW
   * - spare routes
     - the 68 nets that differ from release 1.4's DEF are exactly the stage's list
   * - mask list
     - seven masks change (M1, V1, M2, V2, M3, V3, M4), every base layer as in release 1.4
   * - wiring at V4 and above against release 1.4
     - every shape equal, 150,727 shapes of 8,892 nets and the special nets
   * - wiring check on release 1.5's layout
     - passes on release 1.4's DEF and fails on release 1.5's, as it must
   * - SLVT share, utilization, PHY view, hand-off constraints
     - 1.58%, 58.59% of the L, 164 pins in lane order, 32 slacks within 1 ps
   * - own checks on bad inputs, mask list and release comparison on bad copies
     - each fails as it must

``make handoff-check`` on release 1.6's views passed 3 of 3: the layout (237.6 x 237.6 um, the
outline and 428 pins agree with the GDS and LEF), the views (SS, TT and FF load with the 426
ports, and the SS view agrees with the block at 1,653 figures within 5%) and the netlist (55,333
instances link, none unresolved). The hand-off holds the GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, constraints by mode and corner, the scan chain table, the spare table with the 33
used spares and their connections, the mask list and the PHY views, which the sign-off's
``rebuilt`` check found equal to the committed ones.

DRC windows
-----------

The changed nets and the used spares touch 37 of the die's windows (``make eco2-windows-1.6``).
Run R13 drew 20 of them, and seeds 1 to 6 of release 1.6's DRC (``make eco2-drc-1.6``, each with
its own ``--out``) drew others, all clean. Four were drawn by no run and are unchecked: 4,8, 5,6,
5,7 and 12,1, each with rerouted wire and no used spare. Three of them, with 5,3 to 5,5 and 5,8,
were also never drawn for release 1.5. They stand in ``signoff/pending`` as
``release_1_6_drc_windows_unchecked``.

.. code-block:: text

   eco windows: 33 ECO cells, 68 rerouted nets, window pitch 9.90 um
   eco windows: window 4,8 (rerouted wire): not drawn
   eco windows: window 5,6 (rerouted wire): not drawn
   eco windows: window 5,7 (rerouted wire): not drawn
   eco windows: window 12,0 (rerouted wire): drawn by build/signoff/drc_r16_s4, build/signoff/otu4_tx_1_6
   eco windows: window 12,1 (rerouted wire): not drawn
   ECO WINDOWS FAIL: 4 of the 37 windows that the ECO touches were drawn by no run

Worst paths
-----------

``make path-report`` (4 of 4 runs, SS and FF in both modes) on R13's parasitics. The worst path
of each class at SS in the functional mode, from ``worst_paths_SS_func.rst``; the AXI inputs' worst
path now ends at read data bit 1 through its fold (``spare_t05_01_ao22``), with 305.7 ps:

====================  ============  ====================================================  =================================================================  ==========  =====================================================================================================================================================================
Class                 Check         Startpoint                                            Endpoint                                                           Slack (ps)  Largest stages (ps)
====================  ============  ====================================================  =================================================================  ==========  =====================================================================================================================================================================
core_clk              setup         ``u_axi_regs.row_drop_count[1]$_SDFF_PP0_``           ``u_axi_regs.row_drop_count[31]$_SDFF_PP0_/D``                     150.1       104.3 ``u_axi_regs.row_drop_count[1]$_SDFF_PP0_`` (SDFHx1_ASAP7_75t_R), 39.0 ``_053295_`` (OR3x1_ASAP7_75t_L), 37.8 ``_053320_`` (OR3x1_ASAP7_75t_L)
axi_clk               latch setup   ``u_axi_regs.err_toggle[1]$_DFF_P_``                  ``scan_lockup_0_0/D``                                              781.8       141.1 ``u_axi_regs.err_toggle[1]$_DFF_P_`` (SDFHx1_ASAP7_75t_R), 3.6 net ``_011587_``
core_clk to axi_clk   setup         ``u_clock_reset.axi_release[1]$_DFFE_PN0P_``          ``u_axi_regs.tti[380]$_DFFE_PP_/D``                                411.9       103.4 ``rebuffer1829`` (BUFx4_ASAP7_75t_R), 89.7 ``u_clock_reset.axi_release[1]$_DFFE_PN0P_`` (DFFASRHQNx1_ASAP7_75t_L), 67.5 ``_052336_`` (AO32x1_ASAP7_75t_R)
axi_clk to core_clk   setup         ``u_axi_regs.snapshot_toggle$_DFFE_PP_``              ``u_axi_regs.sof_error_snapshot[19]$_SDFFE_PP0P_/D``               336.6       105.3 ``u_axi_regs.snapshot_toggle$_DFFE_PP_`` (SDFHx1_ASAP7_75t_R), 93.5 ``rebuffer7898`` (BUFx3_ASAP7_75t_R), 67.5 ``_052560_`` (OR2x2_ASAP7_75t_R)
ser_clk               setup         ``u_lane_tx3.started$_DFFE_PP_``                      ``u_lane_tx3.lane_data[4]$_DFF_P_/D``                              443.3       104.5 ``rebuffer7201`` (BUFx4_ASAP7_75t_R), 102.0 ``rebuffer7202`` (BUFx2_ASAP7_75t_R), 99.4 ``_061070_`` (OR3x2_ASAP7_75t_R)
lane data at fwd_clk  output setup  ``u_lane_tx2.lane_data[39]$_DFF_P_``                  ``lane2_data[39]``                                                 329.0       96.5 ``u_lane_tx2.lane_data[39]$_DFF_P_`` (SDFHx1_ASAP7_75t_R), 55.4 ``output7685`` (BUFx4_ASAP7_75t_R), 22.1 ``rebuffer1310`` (BUFx3_ASAP7_75t_L)
ODU4 inputs           setup         ``odu_valid``                                         ``u_odu_ingress.edge_valid$_SDFF_PP0_/D``                          261.9       51.9 ``input7497`` (BUFx2_ASAP7_75t_R), 41.0 ``_078774_`` (AND3x1_ASAP7_75t_R), 29.4 ``hold11430`` (HB1xp67_ASAP7_75t_R)
ODU4 output           output setup  ``u_odu_ingress.odu_ready$_DFF_PN0_``                 ``odu_ready``                                                      290.6       80.6 ``u_odu_ingress.odu_ready$_DFF_PN0_`` (DFFASRHQNx1_ASAP7_75t_L), 61.3 ``output7733`` (BUFx2_ASAP7_75t_L), 38.2 ``_049186_`` (INVx2_ASAP7_75t_R)
AXI inputs            setup         ``s_axi_araddr[4]``                                   ``u_axi_regs.s_axi_rdata[1]$_DFFE_PP_/D``                          305.7       59.2 ``_050774_`` (AND2x2_ASAP7_75t_L), 55.8 ``_050836_`` (OA22x2_ASAP7_75t_R), 53.5 ``spare_t05_01_ao22`` (AO22x1_ASAP7_75t_R)
AXI outputs           output setup  ``u_axi_regs.s_axi_rdata[5]$_DFFE_PP_``               ``s_axi_rdata[5]``                                                 792.8       94.2 ``u_axi_regs.s_axi_rdata[5]$_DFFE_PP_`` (SDFHx1_ASAP7_75t_R), 89.0 ``output7766`` (BUFx2_ASAP7_75t_R), 62.4 ``_048997_`` (INVx1_ASAP7_75t_R)
core_clk to ser_clk   max delay     ``u_lane_fifo3.gen_entry[0].entry_bits[16]$_DFF_P_``  ``u_lane_tx3.lane_data[16]$_DFF_P_/D``                             452.3       107.6 ``u_lane_fifo3.gen_entry[0].entry_bits[16]$_DFF_P_`` (SDFHx1_ASAP7_75t_R), 94.2 ``rebuffer6973`` (BUFx2_ASAP7_75t_R), 83.0 ``rebuffer6974`` (BUFx2_ASAP7_75t_L)
ser_clk to core_clk   max delay     ``u_lane_tx2.underrun$_DFFE_PP_``                     ``u_axi_regs.gen_underrun[2].u_underrun_sync.stage[0]$_DFF_P_/D``  757.6       122.3 ``u_lane_tx2.underrun$_DFFE_PP_`` (SDFHx1_ASAP7_75t_R), 35.6 ``_052983_`` (INVx1_ASAP7_75t_R), 35.6 ``hold10467`` (BUFx2_ASAP7_75t_R)
====================  ============  ====================================================  =================================================================  ==========  =====================================================================================================================================================================

What failed or went unchecked
-----------------------------

- The plan's premise that ``_040858_`` runs on M6 and M7 did not hold; it lies on M2 and M3 and was
  cleared and routed again.
- No single net gives the ID select, so three spare gates join the two nets found.
- M4 and V3 change, so the revision takes seven masks, not five. A cut at V3 was not tried.
- The route session's 332 violations between held port metal and the notch are the router's view
  of a layout read as DEF; the router's check of the spliced layout in the database and the
  sign-off's ``routing`` check find none.
- The first two spliced layouts failed the router's check (dead ends, then overlaps) and the stage
  stopped; the splice was fixed before the first full layout.
- The first ``--release`` run failed ``record`` on three figures that the figure run had not
  written.
- The wiring check at V4 and above did not run in the first pass of the own checks (empty LEF list);
  fixed and run again by hand.
- Four DRC windows were drawn by no run (above).
- The bench is not release 1.5's unchanged: its frame check was added so that it catches the third
  fault.

