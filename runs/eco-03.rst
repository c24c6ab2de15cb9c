.. ----------------------------------------------------------------------------
.. eco-03.rst : first sign-off run of release 1.2
.. ----------------------------------------------------------------------------

==========================================
Run eco-03: Release 1.2, First Sign-off
==========================================

1. Setup
========

``make -o flow-final eco-signoff RECORD=--record`` ran in a clean clone of
commit 77b0ef4, whose ``build`` folder took release 1.1's base results
from ``route-09``'s own build (final database sha256 260ebab1...) in place
of a rebuild. It patched and synthesised the sources, routed the edits of
``eco/function.edits``, ``eco/hold.edits`` and ``eco/antenna.edits`` on the
base's final database at four threads, wrote the final report and GDS,
sealed and filled it, and ran ``signoff/tohp_eco.toml``, the own checks and
the layer comparison with the base's GDS.

2. Results
==========

The router's attempts:

.. code-block:: text

   route_changed: 20 nets to route, 36312 nets held
   route_changed: attempt 1, 6 markers, 4 held nets in them
   route_changed: 24 nets to route, 36308 nets held
   route_changed: attempt 2, 0 markers, 0 held nets in them

Sign-off ended in SIGNOFF FAIL, with 29 checks passed and routing and drc
failed on the same three places:

.. code-block:: text

   FAIL  drc    fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
                at (1152.42, 836.83), (1139.04, 1103.55), (1221.12, 1206.01)
   FAIL  routing  _00333_ and net13342, _01078_ and u_core.store_data[13],
                  net12411 and spare_g05_high_0

Each is a new wire beside a held net's wire. The router's own check in its
session did not report them, so it does not hold held special wiring to
the full Metal2 spacing of regular wiring.

Figures of the revision beside release 1.1 (``route-09``):

.. table::

   ======================== ============ ============
   Figure                   route-09     eco-03
   ======================== ============ ============
   Setup, func slow         +0.752 ns    +0.752 ns
   Setup, shift slow        +1.826 ns    +1.826 ns
   Hold, fast               +0.001 ns    +0.026 ns
   Hold, slow               +0.129 ns    +0.174 ns
   Cells added, moved       n/a          0, 0
   Nets rerouted            n/a          22
   Wire length              not read     3,237,644 um
   Power (typical)          65.83 mW     65.84 mW
   ======================== ============ ============

Frozen (base layers, placement, clock tree, pins, pin order, outline,
ports, top metals), equiv, rtl, gatesim, coverage, mutants, faults (the
fault patch restoring release 1.1 fails ``reset_tx``), electrical, IR and
LVS passed. The layer comparison passed: 13 of 58 layers differ, all on
the metal-only list (Metal1 to Metal5, Via1 to Via4 and the fill of
Metal2 to Metal5).

Own checks: utilization, signal layers, four-state, BIST, standby power and
long runs passed. The strict antenna deck found only the clock net to
``dmem1`` (213.8), which is held and listed in ``signoff/pending``; both
data nets of ``antenna-01`` are below the ratio now. Three checks failed on
the flow rather than the layout: ``spare_coverage`` counted the used spares'
inputs as untied and found ``spare_g05_tiehigh_0`` driving nine pins, and
``scan_shift`` found no scan chain list in the revision's results.

3. Fixes for the next run
=========================

The three neighbours are routed with the changed nets (commit 9e1e8b3), the function's constant comes from the group's second tie-high,
the spare check leaves out the spares that the edits use, and the chain
list is copied (commit bd447df).
