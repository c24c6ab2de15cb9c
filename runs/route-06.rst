.. ----------------------------------------------------------------------------
.. route-06.rst : the chip of the closure fixes, routed and signed off
.. ----------------------------------------------------------------------------

=====================================================
Run route-06: Closure Fixes, One Whole Sign-off Run
=====================================================

1. Setup
========

The whole flow ran from a clean clone of commit e7bdd0b at twelve threads:
the core of 1,706.88 x 1,708.56 um at a density of 0.45, the wire RC fitted
to sign-off's extraction (``corr-01.rst``), a buffer level behind the clock
pads, leaf clusters of eight flops within 60 um on ``sg13g2_buf_8``, the
chain-head AND gates and delay cells held, a separate grid for the
two-port macros, the own fill, and the RTL change of e7bdd0b (LOP before the
first pointer evaluation). The route stage stopped twice at its end, in the
repair hook that runs in the router's session, on a variable that the route
stage erases (commit 1f0d0f4) and on one that the hook read as a local
(commit 384576d). Each time the stage was run again from the unchanged
global route of the clone, whose earlier stages make did not repeat, and the
clone was moved to the later commits, which change no earlier stage's input.
The sign-off part of ``make signoff`` then ran on commit e52c7b3, which
differs from e7bdd0b in the two hook fixes, the two extended bench runs,
the pending list and documents.
Stage times from the flow's logs:

.. code-block:: text

   synthesis 0:33   floorplan 0:37   placement 7:38   clock tree 5:48
   global route 17:11   detailed route, antenna rounds and repair hook 1:09:24
   final report 8:06   seal ring and fill 4:04   sign-off about 1:35

2. Routing
==========

Detailed routing ended with no marker in its seventh pass, after 49 minutes
(the first try, on a quieter machine, took 37). Two antenna rounds followed,
each routed clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14203.   (pass 0)
   [INFO DRT-0199]   Number of violations = 103.     (pass 3)
   [INFO DRT-0199]   Number of violations = 0.       (pass 6)
   [INFO GRT-0015] Inserted 51 diodes.                (antenna round 1)
   [INFO GRT-0015] Inserted 1 diodes.                 (antenna round 2)
   eco: before repair setup 0.597 hold 0.004
   eco: round 1 not needed
   eco: 0 router markers

The Metal5 short of ``route-03`` at the top edge of ``rf1`` is gone with the
macro grid of commit 5048d9f, which puts no strap on the macro's pin edge,
and the 60 passes spent on it with it.

3. Timing: flow against sign-off
================================

Sign-off's slack equals the flow's own final figure on sign-off's
extraction, and the repair in the router's session found nothing to do. The
global route's estimate, with the wire RC fitted on ``route-03``, was
pessimistic by about 1.2 ns on the worst path.

.. table::

   ==================================== ============ ============ ==========================================
   Slow corner, ``func``                Setup WNS    Hold WNS     Source
   ==================================== ============ ============ ==========================================
   global route, after repair           -0.561 ns    not read     flow log, both corners, fitted RC
   global route, slow corner alone      -0.582 ns    not read     ``flow/eco/correlate.tcl``
   flow's stock final report            +0.79 ns     not read     ``6_finish.rpt``, one SPEF for both corners
   flow's final report, own extraction  +0.597 ns    +0.004 ns    ``flow/finish/final_timing.tcl`` (hold: fast)
   sign-off                             +0.597 ns    +0.053 ns    ``timing/func/slow_1p08V_125C``
   ==================================== ============ ============ ==========================================

The worst path at global route ran from ``u_cpu.x_b_replace`` through the
address adder to ``u_cpu.abort_pc[0]`` (-0.582 ns). On the extraction of the
routed chip the same path has +0.587 ns: its launch clock arrives at 2.59 ns
against 3.11 ns estimated, and the ``o21ai_1`` that drives 54 fF takes
0.70 ns against 0.81 ns. The wire factor of 1.34 was fitted on ``route-03``,
whose worst nets detoured round ``rf1``; with the new core and macro grid
the routed nets are shorter than the fit assumes, and the clock nets most of
all. The aim of ``corr-01`` (global route within about 0.2 ns of sign-off)
is therefore not met on this run, while the final report agrees with
sign-off to the picosecond.

Sign-off's slack in every mode and corner:

.. table::

   ====== ================ =========== ==========
   Mode   Corner           Setup WNS   Hold WNS
   ====== ================ =========== ==========
   func   slow_1p08V_125C  +0.597 ns   +0.053 ns
   func   typ_1p20V_25C    +3.218 ns   +0.033 ns
   func   fast_1p32V_m40C  +4.369 ns   +0.004 ns
   shift  slow_1p08V_125C  +1.706 ns   +0.053 ns
   shift  typ_1p20V_25C    +4.346 ns   +0.033 ns
   shift  fast_1p32V_m40C  +5.695 ns   +0.004 ns
   bist   slow_1p08V_125C  +0.597 ns   +0.053 ns
   bist   typ_1p20V_25C    +3.218 ns   +0.033 ns
   bist   fast_1p32V_m40C  +4.369 ns   +0.004 ns
   ====== ================ =========== ==========

The fast-corner hold figures involve SRAM pins characterized at -55 C
against -40 C for the cells.

4. Area
=======

``tests/area_classes.tcl`` on the databases of this run gives the growth of
standard-cell area from placement to the final chip:

.. table::

   ================================ ========== ========== ========== ==========
   Class (um2)                      3_place    4_cts      5_1_grt    6_final
   ================================ ========== ========== ========== ==========
   logic from synthesis             149,472    149,804    149,938    149,938
   flops and latches                494,582    494,585    494,587    494,587
   clock tree buffers and gates     463        81,479     81,479     81,479
   hold buffers                     0          7,495      8,165      8,165
   repair buffers                   63,001     63,598     64,435     64,435
   spare cells                      11,736     11,736     11,736     11,736
   tie cells                        6,038      6,038      6,038      6,038
   antenna diodes                   0          0          1,154      1,437
   scan cells of the flow           0          501        501        501
   total                            725,292    815,237    818,033    818,316
   ================================ ========== ========== ========== ==========

The tree takes 87% of the growth: 2,569 buffers and gates, against 93,420
um2 in ``route-03`` with ``buf_16`` leaves. Hold buffers fell from 9,667 to
8,165 um2. The own utilization script reads 52.2% on the core of
1,706.88 x 1,708.56 um (die 2,437 x 2,760 um, 6,726,120 um2 against the goal
of 6,730,000).

5. Sign-off
===========

One ``signoff run signoff/tohp.toml -j 8 --record`` covered every check in
the modes ``func``, ``shift`` and ``bist`` at three corners, with
``tests/own_checks.sh`` beside it. Its summary lines:

.. code-block:: text

   PASS  design, size, structure, placement, antenna, bench, equiv,
         parasitics, corners, slack (60 of 60), exceptions, constrained, sdc,
         coverage, power (65.587 mW), lvs (26 of 26), macros, gatesim, rtl,
         mutants (28 of 30, 19 of 20), goals
   OPEN  electrical   22 of 28: place15918/X 360.9 fF, _24786_/Y 350.1 fF
   OPEN  clocks       24 of 27: slew at typical 153.07 ps at one pin
   FAIL  crossings    7 of 10: 56 unlisted crossings into u_defect_sync
                      (func, bist); u_rx_pointer.lop matches no register
   FAIL  grid         10 of 11: 48 supply pins on no net (scan_delay_*)
   ERROR ir           the current of the same cells cannot be counted
   FAIL  routing      4 of 9: Min_Area 6,876 (Metal2), 1,924 (Metal3),
                      793 (Metal4); Metal_Spacing 4; NS_Metal 1
   FAIL  drc          3 of 8: M2.d 31,389, M3.d 5,862, M4.d 2,169, M2.a 5,
                      M2.b 5; density passes; 961 Pad.fR not counted
   SIGNOFF FAIL tohp (not signed off): 21 passed; failed: crossings, grid,
         routing, ir, drc; open: clocks, electrical

   own:  utilization 52.2%, spare coverage (49 groups, 1.45%, 173.5 um),
         signal layers, scan shift (3,757 flush and 4,969 captured bits,
         0 errors), four-state, BIST on the netlist (bist_done at cycle
         5,160), standby power (10.7%), long runs: all pass

``make handoff`` then wrote the 14 views from this run's final database and
GDS, and each read-back passed (``func`` slack read back +0.597 ns at the
slow corner). The rows of ``signoff/pending`` were brought up to this run
after it: the crossings, grid, IR, routing and DRC misses added, the
electrical and clock rows kept.

6. Causes and next steps
========================

* Routing and DRC (new). Sign-off's router check finds 9,593 minimum-area
  markers on Metal2 to Metal4, and the kit's deck 39,420 (M2.d, M3.d, M4.d),
  where the flow's router ended with none. Sign-off notes that no wire has a
  patch: the repair hook extracts the database in the router's session to
  read its slack, extraction drops the router's patches, and the route stage
  writes the database after the hook. The fix reads the slack on a written
  copy in a process of its own (``flow/eco/check.tcl``), so the session
  extracts only when it must repair; in a trial on this run's database
  after detailed routing it read +0.585 ns and left the session's database unextracted.
  Ten more markers (M2.a, M2.b) lie at one router marker of ``net10481``
  (NS_Metal) and along y = 662.3 um; they are not yet explained.
* Crossings (new). Commit e7bdd0b drives each channel's LOP level from the
  configuration registers and the pointer bank through gates, and that
  level enters the core through the defect synchronizers. Sign-off finds 56
  crossings from several ``rx_clk`` registers into one synchronizer's first
  stage, and the ``u_rx_pointer.lop`` entry of ``signoff/tohp.toml`` then
  names no register. The fix registers the 12 levels on the receive stage
  clock before they leave ``rx_pointer``. Sign-off's crossings check on the
  synthesized netlist of the fix, read in place of the final database,
  finds no unlisted crossing in ``func`` or ``bist`` (it fails in ``shift``,
  which a netlist without scan does not represent). The fix is not yet in a
  routed run.
* Grid and IR drop (new). The 24 delay cells in front of the core chains'
  scan inputs were held with ``setDoNotTouch`` before ``global_connect``,
  which skips held cells, so their 48 supply pins are on no net. The grid
  check fails on them and the IR drop analysis cannot count their current.
  The cells still sit on the rails by abutment, and LVS of the GDS passes.
  The fix holds them after the connection; on the tree database of a trial
  run (four threads) every supply pin of the 24 cells is connected. It is
  not yet in a routed run.
* Electrical: two outputs over 300 fF at the slow and typical corners
  (``place15918/X`` 360.9 fF, ``_24786_/Y`` 350.1 fF). The repair in the
  router's session runs only when slack misses, so it did not run. It should
  also run on capacitance and slew misses of core pins.
* Clock slew at typical: one scheduler clock pin at 153.07 ps against 150
  (``route-03``: 198.41 ps at seven pins).
