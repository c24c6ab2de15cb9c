.. ----------------------------------------------------------------------------
.. route-09.rst : the chip signed off, SIGNOFF PASS
.. ----------------------------------------------------------------------------

=====================================
Run route-09: Whole Run, SIGNOFF PASS
=====================================

1. Setup
========

``make signoff RECORD=--record`` ran from a clean clone of commit 410626a
at twelve threads, with no stage repeated. Before its sign-off started, the
clone was brought to commit 28ee3d8, which empties ``signoff/pending`` and
adds analysis scripts; no input of the flow changed. Against ``route-08``
(commit 5b1b3e0) the run carries one change: the repair round in the
router's session sizes up the driver of each slew or capacitance miss that
the check of the written copy lists, in place of the design repair, which
works on wire-load models in that session.

Stage times from the flow's log and the sign-off run:

.. code-block:: text

   synthesis 0:16   floorplan 0:19   placement 3:10   clock tree 2:03
   global route 8:50   detailed route, antenna rounds and repair round 35:05
   final report 4:38   seal ring and fill 1:36   sign-off run 42:00
   whole make signoff, clean clone to verdict: 1 h 39 min

The run is the same as ``route-08`` up to the repair round: the global
route read the same setup slack (-0.517 ns, TNS -21.53 ns), hold (-0.364 ns)
and cell area (830,919 um2).

2. Repair round
===============

The check of the routed copy on sign-off's extraction found the four
capacitance misses of ``route-08`` and a hold miss at the BIST read enables
of ``rf1``:

.. code-block:: text

   eco: before setup 0.754 hold -0.049, 4 electrical misses at core pins
   eco: _24166_ sg13g2_a21o_1 -> sg13g2_a21o_2 for _24166_/X
   eco: place11490 sg13g2_buf_1 -> sg13g2_buf_4 for place11490/X
   eco: place11497 sg13g2_buf_1 -> sg13g2_buf_4 for place11497/X
   eco: place15607 sg13g2_buf_1 -> sg13g2_buf_4 for place15607/X
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: round 1, 18 cells new, resized or moved, 0 removed, 0 nets to route again
   [INFO DRT-0199]   Number of violations = 209.  (first pass after the round)
   [INFO DRT-0199]   Number of violations = 0.    (fourth pass)
   eco: round1 setup 0.752 hold 0.001, 0 electrical misses at core pins

The round's count of wires to destroy read 0, yet the router found 209
markers round the changed cells and cleared them, and sign-off found no open
net. Loading the routed database and repeating the resize and a move of the
cell under an incremental global route kept the net's wire, so the cause in
the router's session was not found. One
more antenna round placed two diodes and routed clean.

3. Timing: flow against sign-off
================================

.. table::

   ==================================== ============ ============ ==========================================
   Slow corner, ``func``                Setup WNS    Hold WNS     Source
   ==================================== ============ ============ ==========================================
   global route, after repair           -0.517 ns    -0.364 ns    flow metrics, both corners, fitted RC
   repair round, before                 +0.754 ns    -0.049 ns    written copy, sign-off's extraction
   repair round, after                  +0.752 ns    +0.001 ns    written copy, sign-off's extraction
   sign-off                             +0.752 ns    +0.001 ns    ``slack``, hold at the fast corner
   ==================================== ============ ============ ==========================================

The global-route estimate is 1.27 ns pessimistic on the worst path.
``corr-02`` finds the cause in the estimate of short nets. The worst setup
path at the slow corner and the worst hold path at the fast corner, as
sign-off timed them, are in ``route-09-paths.rpt``.

4. Sign-off
===========

The verdict:

.. code-block:: text

   SIGNOFF PASS tohp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against ``route-08``, whose sign-off was stopped with electrical open, the
electrical check now passes in every mode and corner, and ir, routing, lvs,
drc, mutants, gatesim, rtl and goals, which ``route-08`` did not reach, pass:

.. table::

   ================ ================================= ==========================================
   Check            ``route-08``                      ``route-09``
   ================ ================================= ==========================================
   electrical       16 of 28, slew 1.421 ns at        28 of 28
                    ``imem1`` A_DIN[7], 4 outputs
                    up to 319 fF
   routing          not reached                       0 violations, 0 opens of 36,478 nets
   drc              not reached                       0 markers, 863 rules with density
   lvs              not reached                       26 of 26
   ir               not reached                       VDD 0.330%, VSS 0.244%
   slack            60 of 60                          60 of 60, setup +0.752, hold +0.001 ns
   ================ ================================= ==========================================

Every own script passed beside it: utilization 52.6%, 49 spare groups at
1.43% (farthest cell 175.7 um), signal layers, scan shift (3,745 flush and
4,980 captured bits, 0 errors), four-state, BIST on the final netlist
(``bist_done`` at core cycle 5,160 against 5,189), standby power at 10.8%
and the long runs.

5. Area
=======

``tests/area_classes.tcl`` on this run's databases:

.. table::

   ================================ ========== ========== ========== ==========
   Class (um2)                      3_place    4_cts      5_1_grt    6_final
   ================================ ========== ========== ========== ==========
   logic from synthesis             150,056    150,165    150,310    150,312
   flops and latches                495,364    495,371    495,373    495,373
   clock tree buffers and gates     463        93,071     93,071     93,071
   hold buffers                     0          8,018      8,377      8,557
   repair buffers                   62,619     62,791     64,451     64,473
   spare cells                      11,736     11,736     11,736     11,736
   tie cells                        6,038      6,038      6,038      6,038
   antenna diodes                   0          0          1,061      1,252
   scan cells of the flow           0          501        501        501
   total                            726,275    827,691    830,919    831,313
   ================================ ========== ========== ========== ==========

6. Not done
===========

Hold passes at the fast corner by 1 ps (``store_addr[2]`` of the I/O fabric
to the transmit copy's ``stored[7]``). The round repaired hold to +0.050 ns
on the parasitics of its own session, which the written copy then read as
+0.001 ns, so that path carries no margin beyond the limit. The round does
not yet repeat when the copy reads a hold margin under its target.
