.. ----------------------------------------------------------------------------
.. corr-01.rst : flow estimates against sign-off's extraction
.. ----------------------------------------------------------------------------

==================================================
Run corr-01: Flow Estimates Against Sign-off
==================================================

1. Method
=========

The databases of run ``route-03`` (placement, tree, global route, final) were
timed at the slow corner in ``func`` mode by ``flow/eco/correlate.tcl``, each
with the parasitics of its own stage: the placement estimate, the global-route
estimate, the flow's own extraction (``6_final.spef``), and sign-off's
extraction (``slow_1p08V_125C.spef``, capacitance scaled by 1.12). With
sign-off's extraction the script reads -2.260 ns, exactly sign-off's figure.
``flow/eco/correlate.py`` compares the slack of sign-off's 200 worst setup
endpoints and the total wire capacitance of two net sets: the 563 nets on those
paths, and the 1,073 nets above 100 fF at sign-off that exist in every stage.

2. Stock estimates
==================

With the platform's RC the estimates were far from sign-off. The table gives
the slack of the 200 endpoints and the capacitance ratio of sign-off to each
stage.

.. table::

   ============= =========== ============ ============== ================ ===============
   Stage         Mean slack  Worst slack  Mean offset    Path nets ratio  Heavy nets ratio
   ============= =========== ============ ============== ================ ===============
   placement     +2.341 ns   +1.323 ns    +3.153 ns      1.79             1.61
   clock tree    +2.057 ns   +0.944 ns    +2.869 ns      1.76             1.52
   global route  +0.938 ns   -0.072 ns    +1.750 ns      1.47             1.54
   flow final    -0.152 ns   -1.469 ns    +0.660 ns      1.12             1.12
   sign-off      -0.812 ns   -2.260 ns    0              1.00             1.00
   ============= =========== ============ ============== ================ ===============

3. Causes
=========

The flow's extraction gives exactly sign-off's capacitance before the corner
scaling (ratio 1.12), so the rules agree. Its remaining 0.66 ns is the corner
scaling, which the flow does not apply, and the via resistance: the platform
sets 2 ohms a cut, where the technology LEF and sign-off use 20 (Via1 to
Via4). The estimates differ more.

* Capacitance. The platform's layer capacitance is about 0.17 fF/um. Routed,
  the heavy nets carry 1.3 to 1.4 times the global-route estimate before the
  corner scaling. At placement the Steiner estimate misses detours as well.
* Resistance. The platform's wire resistance (2.5 ohm/um on Metal2) is five
  times the kit's (0.103 ohm per square at 0.2 um, 0.515 ohm/um), while its
  via resistance is a tenth of the kit's.
* Detours round the SRAMs. The worst path (``u_cpu.io_valid`` to
  ``w_valid``) has four nets of 229 to 267 fF at sign-off. ``u_core.io_valid``
  spans 244 um by its pins, from the pipeline channel above ``rf1`` to cells
  below it, and reads 43 fF at placement, 134 fF at global route and 254 fF
  at sign-off, because its wire goes round the 703 um wide macro. Four weak
  cells (``sg13g2_a21oi_1``, ``nor2_2``, ``inv_1``, the flop) drive these
  nets, since repair saw half their load.
* Clock. The same path launches 0.47 ns later than it captures, which the
  ideal clocks at placement do not show.

4. Fit
======

``flow/route/parasitics.tcl`` now gives the flow the kit's resistance (the
LEF's sheet resistance at minimum width and its cut resistances), and the
platform's capacitance times 1.34 on the routing layers (1.50 for the
placement estimate), scaled by 1.12 at the slow corner and 0.88 at the fast
one as sign-off scales its extraction. The same databases, timed again:

.. table::

   ============= =========== ============ ============== ================ ===============
   Stage         Mean slack  Worst slack  Mean offset    Path nets ratio  Heavy nets ratio
   ============= =========== ============ ============== ================ ===============
   placement     +0.386 ns   -1.431 ns    +1.198 ns      1.05             0.94
   clock tree    -0.001 ns   -1.588 ns    +0.811 ns      1.03             0.89
   global route  -1.171 ns   -2.046 ns    -0.359 ns      0.98             1.03
   sign-off      -0.812 ns   -2.260 ns    0              1.00             1.00
   ============= =========== ============ ============== ================ ===============

At global route the worst endpoint now reads 0.21 ns better than sign-off and
the 200 endpoints 0.36 ns worse on average, against 2.19 ns and 1.75 ns
better with the stock values. Placement and the tree still read 0.8 to 1.2 ns
better, because their netlists are earlier ones (repair at global route
changes the worst paths) and the detours round the macros come only with
routing. The flow's final report now also times sign-off's extraction
(``flow/finish/final_timing.tcl``: the LEF's cut resistance and the corner
scaling); its agreement with sign-off is read on the next routed run.

5. On the next routed run
=========================

On ``route-06`` (``route-06.rst``) the flow's final report on sign-off's
extraction read +0.597 ns setup at the slow corner, and sign-off read
+0.597 ns on the same database: the final report agrees. The stock final
report, with one SPEF for both corners, read +0.79 ns. The global-route
estimate with the fitted RC read -0.582 ns at the slow corner alone, about
1.2 ns pessimistic on the worst path (``x_b_replace`` to ``abort_pc[0]``,
+0.587 ns on the extraction): its clock arrives 0.52 ns earlier than
estimated and its data nets are shorter. The factor of 1.34 was fitted on
``route-03``, whose worst nets detoured round ``rf1``; on the new floorplan
it overstates. The aim of about 0.2 ns at global route is therefore not met
on ``route-06``, and the fit is to be repeated on its database.

6. Not done
===========

The fit uses one factor for all routing layers, fitted on one database. Hold
at the fast corner was not compared at global route.
