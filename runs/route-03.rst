.. ----------------------------------------------------------------------------
.. route-03.rst : the frozen RTL routed and signed off in one run
.. ----------------------------------------------------------------------------

======================================================
Run route-03: Frozen RTL, One Whole Sign-off Run
======================================================

1. Setup
========

The whole flow ran from a clean build folder on the frozen RTL (commit
aaa5336) with the scripts of commit 6783965, on twelve threads: spare groups
planned over every free row, tree buffers split to a fanout of eight, and the
NOR gates that close the receive path of the core and transmit scan inputs
while ``scan_en`` is high. Stage times from the flow's logs:

.. code-block:: text

   synthesis 0:40   floorplan 0:48   placement 9:11   clock tree 4:46
   global route 8:13   detailed route and antenna round 1:56:19
   final report 14:04   GDS merge 0:24

Detailed routing took 81 minutes to one marker, which 60 more passes did not
remove; the antenna round (29 diodes) took 35 minutes and ended with two
markers, both the same short of ``net9412`` to a VSS strap on Metal5 at the
top edge of the ``rf1`` macro. The seal ring and fill followed
(``flow/finish/finish.sh``), then ``signoff run signoff/tohp.toml -j 8
--record`` and ``tests/own_checks.sh`` beside it: the recipe of ``make
signoff`` after ``flow-final``. The finish stage was started with ORFS's
``do-finish do-gds``, because the SDC had changed after synthesis and the
plain target would have run synthesis again.

2. Flow figures
===============

.. table::

   ============================== ======================================
   Figure                         Value
   ============================== ======================================
   standard cells                 35,863 (808,373 um2), fill and decap excluded
   utilization                    55.4% of the 1,653.12 x 1,651.86 um core (own script)
   spare groups                   49 groups, 1.47% of cell area, farthest cell 169.2 um
   antenna diodes                 29 in the antenna round
   setup WNS, flow's final report -1.47 ns (both corners loaded, flow mode)
   hold WNS, flow's final report  -1.57 ns, rx_data[4] to a core chain's first flop
   IR drop, flow's own analysis   0.80% (VDD)
   Metal2 density after fill      36.60% (minimum 35%)
   ============================== ======================================

3. Sign-off
===========

One ``signoff run`` covered every check in the modes ``func``, ``shift`` and
``bist`` at three corners. Its summary lines (``runs/signoff.csv`` holds the
recorded figures):

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench, antenna, crossings,
         equiv, coverage, parasitics, corners, exceptions, constrained, sdc,
         macros, power (68.572 mW), gatesim, rtl, mutants, goals
   FAIL  grid         11 of 12: only the stale pending row of route-02
   FAIL  ir           2 of 3: only the stale pending row; VDD 0.41%, VSS 0.31%
   FAIL  slack        55 of 65: setup func/bist slow -2.2597 ns (404 endpoints);
                      hold shift -1.596 (slow), -1.0547 (typ), -0.74305 (fast);
                      and five stale pending rows of route-02
   OPEN  electrical   7 of 28: 118 slew, 46 capacitance (slow), pad fanout 10
   OPEN  clocks       24 of 27: slew at typical 198.41 ps at 7 pins
   FAIL  routing      3 of 6: one Metal5 short (net9412 to VSS), top layer
   FAIL  lvs          25 of 26: the same short
   FAIL  drc          3 of 6: M2Fil.h 1, M3Fil.h 3, M4Fil.h 2 (800 um windows
                      over the core); 961 Pad.fR markers of the kit's pads not counted
   N/A   frozen, rebuilt, levels, faults, record (17 figures written)
   SIGNOFF FAIL tohp (not signed off): 21 passed; failed: grid, routing, ir,
         drc, lvs, slack; open: clocks, electrical

   own:  utilization 55.4%, scan shift (3,757 flush and 4,974 captured bits,
         0 errors), four-state, BIST on the netlist (bist_done at cycle 5,160)
         pass; spare coverage (49 groups, 1.47%, farthest cell 169.2 um) and
         standby power (10.1%: 3.428 against 33.818 mW) pass, shown STALE
         because route-02's rows were still in signoff/pending

The run took 112 minutes from the start of ``signoff run`` to its verdict;
the own scripts ended with it (the standby script's simulation 31 minutes).
The rows that no longer fail were removed from ``signoff/pending`` after the
run, and the new misses added.

4. Causes and next steps
========================

* Setup (-2.26 ns, 404 endpoints in ``func`` and ``bist``). The worst path
  runs from ``u_cpu.io_valid`` through a flop output, a ``nor2_2``, two
  ``inv_1`` and an ``a21oi_1`` that each drive 234 to 275 fF: weak drivers on
  long nets, whose extracted load is up to twice the flow's estimate before
  routing (``runs/eco-01.rst``). Repair against the extraction is the fix.
  Commit 48e9b8e runs it inside the router's session after the antenna
  round; ``route-04``, which restarted from this run's global route to try
  it, was stopped in its detailed routing when time ran out, so the switch
  ``TOHP_ROUTE_ECO`` stays off.
* Electrical (118 slew, 46 capacitance misses at the slow corner): the same
  drivers. One fanout miss is the ``core_clk`` pad's output, which drives ten
  loads (the root gates and the tree root); it needs one buffer level behind
  the pad, ahead of branch balancing.
* Hold in shift (-1.60 ns slow, -0.74 ns fast, 15 endpoints): the scan
  inputs of the core chains to their first flops. Repair inserted no buffer
  on these paths. Commit 48e9b8e puts an AND gate that ``scan_en`` opens and
  four delay cells in front of each such chain head.
* Clock slew at typical (198 ps against 150 at 7 pins): leaf clusters of the
  scheduler entries' register banks whose six flops lie far apart; a
  cluster diameter limit for the tree builder is the next step.
* Routing and LVS: the one Metal5 short left by the router.
* DRC: Metal2 to Metal4 with their fill stayed under 25% in 800 um windows
  over the core (MFil.h), although every die density passed. In the tile at
  (1000, 1000) um, Metal3 drew 9.4%, the fill added 2.9%, and 70% of the
  tile was free of metal at 0.2 um. Two trials on this run's GDS, measured
  in the central window (800..1600 um) against 17.7% for Metal3 here,
  did not help: 0.2 um plus half the gap on Metal3 to Metal5 (15.9%: tiles
  with more free area now chose a sparser level, whose one pass of large
  boxes found little room between the wires), and a pass of small boxes at
  the end of every level (16.9%). Neither was kept. The cause was then
  found in ``flow/finish/fill.py``: each pass handed the next one only the
  parts of polygons that it had filled in part, and dropped the polygons
  where not one box fitted, so in the core the smaller boxes got little of
  the free area. With those polygons passed on (kept), the same measurement
  on this run's GDS gives Metal2 25.3%, Metal3 18.6% and Metal4 21.4% in the
  central window (KLayout region areas of drawn metal and fill, not the
  kit's deck): Metal2 passes, Metal3 and Metal4 remain short, and the
  choice of a sparse fill level in tiles with much free area is the next
  thing to change.
* The top-layer item counts the 55 signal ports, whose pins are the pads'
  bond pads on TopMetal2 (unchanged since ``route-02``).
