.. ----------------------------------------------------------------------------
.. route-01.rst : first flow run through detailed routing
.. ----------------------------------------------------------------------------

=====================================
Run route-01: First Detailed Route
=====================================

1. Setup
========

The whole flow ran from synthesis at commit 80d3676 (RTL of af2a2bd) on eight
threads, with spares, the scripted clock structure of ``cts-02``, decap in
every free site before detailed routing and the stock antenna repair after
it. Three starts failed before the tree step ran through: the first hook
edit met ``EST-0104`` (the resizer refused to insert while the placement
parasitics still showed the old gate connections), the second had repair
chase false setup misses on the forwarded buses (corners mixed in one
session), and the decap placement left gaps that no decap width fits. The
third start got to detailed routing.

2. Results
==========

The tree step and global routing met their targets. Figures are the flow's
own, with both corners loaded and placement or global-route parasitics.

.. table::

   ============================ ===================
   Figure                       Value
   ============================ ===================
   standard cells, placement    32,247 (702,666 um2, spares in)
   standard cells, global route 35,424 (802,166 um2)
   utilization, global route    55.2% (cells and macros over the core)
   hold buffers, tree step      311
   setup WNS after tree repair  +0.166 ns
   hold WNS after tree repair   +0.040 ns (0.05 ns margin)
   global route overflow        0 (Metal2 23%, Metal3 21%, Metal4 12%, Metal5 9%)
   setup WNS after route repair +0.056 ns
   antenna diodes, global route 152
   detailed route               0 violations after 8 iterations, 95 min
   ============================ ===================

The detailed router then found 12 antenna violations, and the stock repair
could not place its 23 diodes because decap filled every free site:

.. code-block:: text

   [INFO GRT-0012] Found 12 antenna violations.
   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [ERROR DPL-0036] Detailed placement failed.

The route stage writes its database only at its end, so the routed result
was lost.

3. Fix
======

The repair after detailed routing now runs in ``flow/route/antennas.tcl``. It
first saves the routed database, lifts the decap and fill cells, repairs,
routes again and fills the gaps once more (commit 24deeb1). Run ``route-02``
restarts from the global route of this run.
