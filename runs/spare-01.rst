.. ----------------------------------------------------------------------------
.. spare-01.rst : spare flops and the outline of release 2.0
.. ----------------------------------------------------------------------------

==========================================================
Run spare-01: Spare Flops and the Outline of Release 2.0
==========================================================

1. Setup
========

Release 2.0 gives every spare group one scan flop for register changes in a
later revision (R28), and sizes the core again for the planned 770,000 um2 of
standard cells. This run took the RTL of commit e0b8b6b (the fold of releases
1.2 and 1.3) through synthesis, floorplan and placement with the changed
scripts, at two threads under ``build/spare``. It then ran the floorplan and
scan checks, the spare check, the scan shift simulation and the new pad order
check on the placed database.

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/spare synth NUM_CORES=2
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/spare floorplan NUM_CORES=2
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/spare place NUM_CORES=2

Synthesis took 22 s, the floorplan 25 s and placement 5 min 5 s (global
placement 2:07, resizing 1:36, detailed placement 1:21).

2. Spare groups
===============

Each group now holds one ``sg13g2_sdfrbpq_1``, the scan flop to which
``scan_replace`` maps every register of the design (7,798 of them here). Its
``D``, ``SCD``, ``SCE``, ``CLK`` and ``RESET_B`` go to a tie-low cell of its
own, so the flop is held in reset and its output is a known 0. The flop, that
tie cell and its net carry no do-not-touch, because the tree builder stops at
a held flop (ODB-0370). The gates and their tie cells stay held as before.
``flow/place/spares.tcl`` adds the groups after the chains are stitched, so
the flops never reach a chain. The library reads ``CLK`` as a clock pin, so
the script now ties inputs of both signal and clock type.

The group content is now a fixed list. The earlier script sized each group
from the placed cell area with 10% growth, which gave 1.43% on ``route-09``
where the area grew 18% after placement. The following table compares the
contents.

.. table::

   ============= ============================================ ============================================
   Item          ``route-09``                                 Release 2.0
   ============= ============================================ ============================================
   Gates         inv_1 x3, nand2_1 x3, nor2_1 x3, a21oi_1 x2, inv_1 x2, nand2_1 x2, nor2_1 x2, a21oi_1,
                 o21ai_1 x2, buf_4 x2, mux2_1, xor2_1,        o21ai_1, buf_4, mux2_1, xor2_1, inv_4,
                 inv_4, nand3_1, a22oi_1 (20)                 nand3_1, a22oi_1 (14)
   Flop          none                                         sdfrbpq_1 (63.50 um2)
   Tie cells     5 tielo, 2 tiehi                             3 tielo for gates, 1 tielo for the flop,
                                                              1 tiehi
   Cells         27                                           20
   Area          239.50 um2                                   235.87 um2
   ============= ============================================ ============================================

One inv_1, nand2_1, nor2_1, a21oi_1, o21ai_1 and buf_4 (52.62 um2) are
dropped from each group, and the two tie cells that they needed go too. The
spare check takes the share against the area of all other standard cells.
With ``G`` groups of 235.87 um2 and a total cell area ``A`` (spares in), the
share is ``235.87 G / (A - 235.87 G)``. For 49 groups at 770,000 um2 that is
11,558 / 758,442 um2 = 1.52%. The share stays within the check's 1.2 to 1.8%
for a total of 654,000 to 975,000 um2. The old content with a flop added
would have given about 14,850 um2, which is 1.97%.

The grid of the new core is again 7 by 7 groups, with 17 moved off the
macros:

.. code-block:: text

   spares: grid 7 x 7 at 240.5 x 240.8 um, 17 groups moved off macros, 0 dropped, 0 added
   spares: 49 groups of 20 cells with one sg13g2_sdfrbpq_1 each, 980 cells, 11558 um2, 1.64% of 705223 um2 placed cell area

3. Checks on the placed database
================================

``flow/check_floorplan.tcl`` now takes a scan flop named
``spare_g<number>_sdf...`` as a spare flop. A spare flop fails the check if it
is on a chain, has an input off a tie cell or is do-not-touch. Every other
scan flop must still be on a chain with ``scan_en`` on ``SCE``. The spare
check ``tests/spare_coverage.tcl`` now also requires exactly one scan flop in
every group, free of do-not-touch, counts clock pins among the tied inputs,
and states its share as one of the other cells' area.

The checks gave these results on ``3_place.odb``.

.. table::

   ======================================= ============================================================
   Check                                   Result
   ======================================= ============================================================
   ``flow/check_floorplan.tcl``            passed: utilization 50.5%, 7,798 scan flops, 49 spare
                                           flops, chains 946 947 947 947 947 843 843 1378
   ``flow/check_flow.tcl`` func, shift,    passed in each mode
   bist
   ``tests/spare_coverage.tcl``            SPARES PASS: 1.61% of 717,601 um2, farthest cell 171.1 um,
                                           1,715 spare inputs tied, ties at most 8 loads
   ``tests/scan_shift.sh``                 SCAN PASS: 3,746 flush bits and 4,990 captured bits, 0 errors
   ``tests/utilization.tcl``               FAIL at 50.5%, as expected before the tree and hold repair
                                           (729,158 um2 of cells against the planned 770,000)
   ``tests/pad_order.sh``                  PAD-ORDER PASS, 75 pads
   ======================================= ============================================================

Each check was also run on a copy of the placed database with one fault, and
failed as the following table shows.

.. table::

   ========================================== ====================================================================
   Fault                                      Failure
   ========================================== ====================================================================
   spare flop of g01 at the head of chain 0   FAIL spare flop spare_g01_sdfrbpq_1_1 is on chain 0 (and chain 0
                                              runs on no pad clock, differs from the listing, SCD and SCE untied)
   one chain 0 flop bypassed                  FAIL 1 scan flops on no chain, first
                                              ``u_core.u_io_fabric.rx_capture\[25\]$_DFFE_PN0P_``
   spare flop of g01 do-not-touch             FAIL spare flop spare_g01_sdfrbpq_1_1 is do-not-touch
   ``CLK`` of g07's spare flop disconnected   SPARES FAIL 1 spare inputs not tied, first spare_g07_sdfrbpq_1_1/CLK
   g07's spare flop removed                   SPARES FAIL 1 groups without exactly one scan flop, first g07 (0)
   g07's spare flop do-not-touch              SPARES FAIL 1 spare flops do-not-touch
   ========================================== ====================================================================

4. Edits that the smaller groups allow
======================================

Releases 1.2 and 1.3 took these spare cells, with ``route-09``'s group
numbers:

.. table::

   =============================== ======================================== ===================================
   Edit                            Spare cells                              New group
   =============================== ======================================== ===================================
   1.2 transmit edge detector      g05 buf_4 and a load on a tiehi net      fits: one buf_4, and the single
                                                                            tiehi net drives 7 pins, so 8 with
                                                                            the edit
   1.2 hold delay, four paths      one mux2_1 each in g01, g05, g12, g35    fits: one mux2_1 a group
   1.3 receive edge detector       none (reset pins reconnected)            not affected
   =============================== ======================================== ===================================

Every edit of releases 1.2 and 1.3 therefore fits the new groups. An edit
that needs a second buf_4 or a third inverter, NAND2 or NOR2 in one place
takes it from a neighbouring group about 240 um away.

5. Transmit flip inside a core reset
====================================

Run ``eco-07`` (section 3) found that ``tx_flip_core_reset_copied`` needs a
flag that a flip sets during a core reset, held in the transmit arming flop,
and a second register that remembers a copy cut short by the reset. The
folded RTL sets ``FIRST_EDGE_ARMS`` to 0 on ``u_tx_frame_sync``, so synthesis
removes the arming flop (``route-09``'s netlist has
``u_tx_frame_sync.armed$_DFFE_PN0P_``, this run's has none). In release 2.0's
netlist both registers must therefore come from spare groups. In this
placement the nearest groups are g01 (72 um from ``u_ohb_tx_copy.state``,
126 um from ``u_tx_frame_sync.pulse``) and g05 (138 um from the pulse
register). The following cells would serve, both flops clocked by
``core_clk`` and reset by the pad reset.

.. table::

   ============================== ===================================================================
   Register                       Cells
   ============================== ===================================================================
   copy cut by a core reset       ``spare_g01_sdfrbpq_1_1``. ``spare_g01_nor2_1_1`` and
                                  ``spare_g01_inv_1_1`` give busy from ``state[1:0]``, and
                                  ``spare_g01_mux2_1_1`` passes busy to ``D`` while ``core_rst_n``
                                  is high and holds ``Q`` while it is low
   flip during a core reset       ``spare_g05_sdfrbpq_1_1``, with ``spare_g05_a21oi_1_1`` and
                                  ``spare_g05_o21ai_1_1`` for its set and clear terms and
                                  ``spare_g05_nor2_1_1`` with ``spare_g05_nand2_1_1`` as the OR of
                                  both flags into the copy start
   ============================== ===================================================================

This is a cell budget and was neither built nor simulated. Group numbers
follow the placement and will change with it.

6. Outline
==========

Utilization counts placed standard cells (fill and decap excluded) and the
SRAMs against the core. The core side ``S`` for a cell area ``A`` is

.. code-block:: text

   S      = sqrt((A + 703,946 um2) / 0.52)
   width  = 0.48 um x ceil(S / 0.48)         height = 3.78 um x ceil(S / 3.78)
   left   = 364.8 um (760 sites)             bottom = 3.78 um x round((2,760 um - height) / 2 / 3.78 um)
   die    = ceil(2 x 364.8 um + width) by 2,760 um

The macro keep-outs are not in the count. The left edge holds the 140 um bond
pad and seal ring margin, the 180 um pad and the 45 um supply ring channel,
on the site grid. The east row's 26 pads at 81 um pitch and the two 180 um
corners set the die height, which stays 2,760 um. The following table gives
the figures at the planned area beside ``route-09``'s.

.. table::

   ======================= ============================ ============================
   Figure                  ``route-09``                 Release 2.0 (770,000 um2)
   ======================= ============================ ============================
   Cell area for sizing    808,373 um2                  770,000 um2
   Core                    3,556 sites x 452 rows       3,508 sites x 446 rows
                           (1,706.88 x 1,708.56 um)     (1,683.84 x 1,685.88 um)
   Utilization             51.86%                       51.92%
   Rows beside macros      2,112,754 um2                2,035,200 um2
   CORE_AREA               364.8 525.42 2071.68 2233.98 364.8 536.76 2048.64 2222.64
   DIE_AREA                0 0 2437 2760                0 0 2414 2760
   ======================= ============================ ============================

The core holds 51 to 53% for 743,818 to 800,593 um2 of cells. Every
macro gap still meets the floorplan check, with the east corridor at 534 um
and the south corridor at 278 um by the placement rules of
``flow/floorplan/macros.tcl``. The placed database gives the pad pitches below, and
``flow/floorplan/pads.tcl`` needed no change.

.. table::

   ====== ===== ============================= =============================
   Edge   Pads  ``route-09`` pitch, gap       Release 2.0 pitch, gap
   ====== ===== ============================= =============================
   South  18    98 um, 18 um                  97 um, 17 um
   North  8     208 um, 128 um                206 um, 126 um
   West   23    91 um, 11 um                  91 um, 11 um
   East   26    81 um, 1 um                   81 um, 1 um
   ====== ===== ============================= =============================

7. Pad order
============

``tests/pad_order.sh`` runs ``tests/pad_order.tcl`` on a database and
compares each pad's instance, master, port, edge and position along the edge
with ``tests/pad_order.txt``. The list was written once from ``route-09``'s
``6_final.odb`` with ``PAD_WRITE=1``. It passed on that database and on this
run's ``3_place.odb``. It failed on a copy with ``add_data[1]`` and
``add_data[2]`` swapped (``u_pad_add_data_1.u_cell is east 18, listed east
17``), on a list with ``spi_cs_n`` and ``spi_sclk`` swapped, on a list with an
unreadable line and on a missing list.

8. Not run
==========

The clock tree stage and the routed spare check that R28 asks for were not
run, as this run stopped at placement. The tree builder has not been seen to
pass the free spare flops. Utilization at 51 to 53% can be judged only on
the final database. Sign-off's equivalence and gate-level runs have not seen
a netlist with the spare flops.
