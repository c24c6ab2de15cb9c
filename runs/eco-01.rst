.. ----------------------------------------------------------------------------
.. eco-01.rst : timing repair on the routed database, trials on route-02
.. ----------------------------------------------------------------------------

=============================================
Run eco-01: Repair After Routing, Four Trials
=============================================

1. Setup
========

``flow/eco/eco.tcl`` (commits 6783965 to aa334d4 and the fixes after them)
ran on the routed database of ``route-02`` (``5_route.odb``, the RTL before
the standby gates) at three threads, beside the routing of ``route-03``. It
extracts the database with the kit's rules and sign-off's corner scaling,
repairs against that extraction, and routes the change in a new session.

2. Results
==========

Extraction and repair, the same in every trial:

.. code-block:: text

   eco: before repair setup -1.475 hold -0.002
   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0035] Found 6 fanout violations.
   [INFO RSZ-0036] Found 28 capacitance violations.
   [INFO RSZ-0039] Resized 23 instances.
   [INFO RSZ-0038] Inserted 9 buffers in 79 nets.
   [INFO RSZ-0094] Found 302 endpoints with setup violations.
       final |  0 | 28 | 0 | 0 | 13 | +0.0% | 0.065 | 0.0 | 0.0 | 0 |
   [INFO RSZ-0046] Found 9 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: round 1, 63 cells new, resized or moved, 0 removed, 168 nets to route again

The slack before repair equals sign-off's on the same database (setup
-1.4745 ns func slow, hold -0.002 ns fast), so the stage's extraction is
sign-off's. Repair on the extracted loads reached +0.065 ns with 28 upsized
cells; that figure is the repairer's own, before routing, and no routed
result exists.

Routing the change in the new session:

.. table::

   ===== ======================================== ==============================================
   Trial Change                                   Router
   ===== ======================================== ==============================================
   1     nets of changed cells rerouted (168)     stops: DRT-1010, "unsupported non-orthogonal
                                                  wire", on 33 nets that end on SRAM or pad pins
   2     also the 1,633 nets on SRAM and pad pins stops before routing: ODB-0370, a held cell's
                                                  pin cannot be disconnected
   3     held cells released for the reconnection first pass 482,919 markers (21 min), second
                                                  pass 479,252: stopped
   4     guides kept only on the rerouted nets    131,276 markers at 40% of the first pass,
         (cleared on 32,190 nets)                 247,434 at 60%: stopped
   ===== ======================================== ==============================================

3. Diagnosis
============

The database holds no wire that is not orthogonal (a decoder over every
wire found none), so the router builds the segments of trial 1 when it
reads the wires back. From trial 3 on, the router in a new session takes the
routed nets as fresh work: a whole route of the chip starts from about
18,000 markers, these passes from ten to twenty times as many. The repair
itself is small (63 cells), and the antenna round of the flow, which runs in
the router's own session, reroutes its changes in 12 minutes.

4. Decision
===========

The stage stays in the repository (``make flow-eco``) but not in ``make
signoff``: ``route-03`` is signed off without it, and its setup misses stand
in ``signoff/pending``. Commit 48e9b8e lets the same script run inside the
router's session, after the antenna round (``POST_DETAIL_ROUTE_TCL``), where
the router reroutes only what changed, and gives nets with router markers
new guides and one more pass. Run ``route-04`` restarted from the global
route of ``route-03`` at eight threads to try it; its detailed routing
reached one marker after 53 passes, as ``route-03``'s had, and was stopped
there when the session's time ran out, before the repair. The switch
``TOHP_ROUTE_ECO`` in ``flow/config.mk`` keeps it off until a run has tried
it.
