.. ----------------------------------------------------------------------------
.. eco-04.rst : release 1.2 signed off on release 1.1's base
.. ----------------------------------------------------------------------------

===========================================
Run eco-04: Release 1.2, SIGNOFF PASS
===========================================

1. Setup
========

As ``eco-03``, from a clean clone of commit bd447df: ``make -o flow-final
eco-signoff RECORD=--record SIGNOFF_JOBS=12``, with the base results taken
from ``route-09``'s own build (final database sha256 260ebab1...) in place
of a rebuild. The edits now route the three neighbours that ``eco-03``'s
sign-off found too close, take the function's constant from the group's
second tie-high, and the spare check leaves out the used spares.

2. Results
==========

.. code-block:: text

   route_changed: 23 nets to route, 36309 nets held
   route_changed: attempt 1, 6 markers, 4 held nets in them
   route_changed: 27 nets to route, 36305 nets held
   route_changed: attempt 2, 0 markers, 0 held nets in them
   WIRES PASS: 17 nets rerouted, 0 clock nets, 0 cells added, removed, moved or resized
   LAYERS PASS 13 of 58 layers differ, all on the may-differ list
   PASS  drc          3 of 3 items passed, 2312 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 14 s
   SIGNOFF PASS tohp-eco: 31 passed; not applicable: rebuilt, levels, record

Every own script passed but the strict antenna deck, whose one net over
the ratio (the clock net to ``dmem1``'s A_CLK, 213.8) is held with the clock
tree and stands in ``signoff/pending``.

The spare cells used (``flow/eco/spare_table.py``; distance to the farthest
pin of its nets, wire length added on them):

.. table::

   ===== ==================== ============= ================================ ========= ==========
   Group Cell                 Master        Function                         Distance  New wire
   ===== ==================== ============= ================================ ========= ==========
   g05   spare_g05_buf_4_1    sg13g2_buf_4  synchronizer and level reset     253.5 um  291.7 um
   g05   spare_g05_tiehigh_1  sg13g2_tiehi  constant 1 for the pulse gate    128.0 um  187.5 um
   g05   spare_g05_mux2_1_1   sg13g2_mux2_1 hold delay, store_addr[2]        202.3 um  212.5 um
   g01   spare_g01_mux2_1_1   sg13g2_mux2_1 hold delay, store_addr[0]        152.7 um  417.0 um
   g35   spare_g35_mux2_1_1   sg13g2_mux2_1 hold delay, copy state[0] scan   113.7 um  116.0 um
   g12   spare_g12_mux2_1_1   sg13g2_mux2_1 hold delay, host armed scan      196.9 um   92.5 um
   ===== ==================== ============= ================================ ========= ==========

Figures beside release 1.1:

.. table::

   ==================== ============ ============
   Figure               route-09     eco-04
   ==================== ============ ============
   Setup, slow          +0.752 ns    +0.752 ns
   Hold, fast           +0.001 ns    +0.026 ns
   Hold, slow           +0.129 ns    +0.174 ns
   Cells added, moved   n/a          0, 0
   Nets rerouted        n/a          22
   IR drop, VDD         0.330%       0.330%
   Power (typical)      65.83 mW     65.84 mW
   ==================== ============ ============

The changed masks are Metal1 to Metal5, Via1 to Via4, and the fill of
Metal2 to Metal5; every other layer, the Activ, GatPoly and top-metal fill
included, is equal to the base's.

3. Not done
===========

The base was not rebuilt in this run, so ``tests/base_identity.sh`` did not
run; release 1.2 was not timed with the fill, ``signoff run --release`` and
``make handoff`` were not run for it, and it is not tagged.
