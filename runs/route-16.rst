.. ----------------------------------------------------------------------------
.. route-16.rst : the latency tree of lat-01 through sign-off
.. ----------------------------------------------------------------------------

================================================
Run route-16: Latency tree through sign-off
================================================

1. Setup
========

``make signoff RECORD=--record`` at twelve threads in a clean clone of
56c00e4 (the tree of ``lat-01``'s last trial) under ``/var/cache``, once
from synthesis to the own scripts, no stage repeated; started 11:37. Not a
release: ``signoff run --release`` and ``make handoff`` were not run on it,
and the record it wrote (``runs/signoff.csv`` in the clone) was not taken
into the tree, which keeps release 2.0's.

2. Flow
=======

Tree stage: 37 gates halved, 269 gates, 25 at their trunk's start; 32 port
levels (``route-15``: 53); setup -0.084 ns and hold +0.046 ns on the
placement estimate after the stage's repair (``route-15``: +0.062 and
+0.047). Routing ended with 0 markers; the routed repair took setup from
the copy's extraction to +0.947 ns and hold to +0.025 ns in one round (16
drivers, 26 delay cells), no second round needed.

3. Result
=========

.. code-block:: text

   SIGNOFF PASS tohp: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

``make signoff`` ended with exit status 2, since the own scripts' strict
antenna deck failed.

.. table::

   ================================== ================ ================
   Figure                             ``route-15``     ``route-16``
   ================================== ================ ================
   register latency max, core/rx/add  3.696 / 3.079 /  2.847 / 2.743 /
                                      3.279 ns         2.651 ns
   register latency mean              2.407 / 2.643 /  2.268 / 2.457 /
                                      2.821 ns         2.438 ns
   setup, slow corner                 +0.596 ns        +0.930 ns
   hold, worst mode and corner        +0.029 ns        +0.025 ns
   fill timing (setup, hold)          +0.178, +0.029   +0.788, +0.025
   clock network power (cell power)   4.264 mW         4.463 mW
   standard-cell power                14.208 mW        14.378 mW
   chip power                         54.07 mW         54.24 mW
   cell area                          799,301 um2      800,250 um2
   repair + hold buffers              77,994 um2       75,259 um2
   standby ratio                      15.4%            15.4%
   strict antenna deck, worst         203.0 (pass)     233.1 (fail)
   ================================== ================ ================

The maxima lie 15%, 5% and 4% below ``route-09``'s (3.362, 2.883, 2.758
ns) and miss the 20% targets (2.690, 2.306, 2.206 ns) by 0.16, 0.44 and
0.45 ns; ``lat-01``, section 3, gives the estimate of the least latency
(2.28, 2.34, 2.43 ns). Every other own script passed, and the open rows
(repair and hold area, standby, latency) stayed open.

The strict deck found five nets over the ratio of 200, two beyond the
tolerance of 1.1: ``imem1`` A_ADDR[1] (233.1, Metal2, driven by
``place11121``) and ``imem0`` A_ADDR[5] (221.7). Both are SRAM address
inputs, not clock nets; the route changed with the tree, and the global
route's diodes at SRAM inputs did not cover these two. Not looked into
further in this session.

4. What stayed
==============

The tree scripts on the main line went back to release 2.0's, so that
``make signoff`` rebuilds release 2.0 (``route-15``). The latency tree is
commit 56c00e4; taking it into a release needs the two antenna nets
solved and the release run and views.
