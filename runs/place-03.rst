.. ----------------------------------------------------------------------------
.. place-03.rst : placement at 124 entries, the trial netlist's result
.. ----------------------------------------------------------------------------

======================================
Run place-03: Placement at 124 Entries
======================================

1. Setup
========

This is ``.ci/run`` on a clean checkout of commit a07e516 (``SCHED_ENTRIES``
= 124, the rebuilt scheduler read port of ``place-02``), with an empty home
folder. It ran the function checks, synthesis, floorplan and placement at four
threads, the floorplan and constraint checks, and ``signoff run --early`` on
the placed database, in 21 min 57 s.

2. Results
==========

Every check of the run passed. Setup slack at placement comes from
``flow/check_flow.tcl`` (slow corner, 5% derate, placement parasitics, ideal
clocks).

.. code-block:: text

   group       WNS (ns)   TNS (ns)   failing
   core_clk       0.536      0.000         0
   add_clk        3.719      0.000         0
   rx_clk         4.692      0.000         0
   max_delay      1.763      0.000         0
   drop_clk       0.415      0.000         0
   tx_clk         1.781      0.000         0

   utilization 50.6% of a 1653.12 x 1651.86 um core
   pipeline channel 29%, data memory channel 23%, south corridor 0%
   7780 scan flops

   detailedplace__design__instance__count           29505
   detailedplace__design__instance__count__stdcell  29188
   detailedplace__design__instance__area__stdcell   678205

   PASS  mutants      2 of 2 items passed, 497 s
   PASS  sdc          34 of 34 items passed, 56 s
   PASS  constrained  26 of 26 items passed, 56 s

3. Open points
==============

The placer kept the logic in one block in the middle of the core. The
pipeline channel between the processor's macro rows holds only 29% cells,
and the south corridor between the overhead buffers none, where the plan puts
the host port, registers and test controller. Utilization is 50.6% before the
clock tree and repair, which will add to it. Neither was judged against a
limit here, and guiding the placement (regions for the processor pipeline and
the south corridor) is left for the clock tree and routing stage.
