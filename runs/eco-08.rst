.. ----------------------------------------------------------------------------
.. eco-08.rst : three releases rebuilt and signed off from a clean clone
.. ----------------------------------------------------------------------------

=====================================================================
Run eco-08: Releases 1.1, 1.2 and 1.3 From a Clean Checkout
=====================================================================

1. Setup
========

A clean clone of commit 4d7e325 beside the locked limits, with ``build/`` a
link to an empty folder, ran ``make signoff`` at the pinned thread counts
(twelve for the flow, four for the revision router). The target rebuilt
release 1.1 from the frozen RTL and scripts and held it to release 1.1's
records, signed it off with ``signoff/tohp.toml``, built release 1.2 on it
from ``eco/`` and held it to release 1.2's records, then signed off release
1.2 with ``signoff/tohp_eco.toml`` while it built release 1.3 on release
1.2 from ``eco13/`` and signed that off with ``signoff/tohp_eco13.toml``.
Each release's own scripts ran beside its sign-off run. The commits after
4d7e325 change documents, run records and the order of the sign-off runs in
``make signoff`` (below), and none is an input of a build.

The release run of release 1.3, ``signoff run signoff/tohp_eco13.toml
--release -j 6``, ran from the working checkout at commit d9abc37 on
``eco-07``'s results, beside this run. ``eco-07``'s final database has the
same sha256 as this run's (3ac9353e...), and its GDS has the same content
on all 58 layers (``flow/finish/compare_layers.py --record
runs/release-1.3-layers.tsv``), so the release run holds for this layout.

2. Results
==========

.. code-block:: text

   BASE-IDENTITY PASS: database and every GDS layer equal release 1.1's
   SIGNOFF PASS tohp: 30 passed; not applicable: frozen, rebuilt, levels, faults
       (lock 2 of 2, record 19 of 19)
   OWN CHECKS PASS                                                   (release 1.1)
   WIRES PASS: 17 nets rerouted, 0 clock nets, 0 cells added, removed, moved or resized
   LAYERS PASS 13 of 58 layers differ, all on the may-differ list    (1.2 against 1.1)
   BASE-IDENTITY PASS: database and every GDS layer equal release 1.2's
   OWN CHECKS PASS                                                   (release 1.2)
   signoff run signoff/tohp_eco.toml: Killed, after coverage          (release 1.2)
   check_routed: 2 rerouted nets, 109 shapes, no spacing violation
   WIRES PASS: 2 nets rerouted, 0 clock nets, 0 cells added, removed, moved or resized
   SIGNOFF PASS tohp-eco13: 32 passed; not applicable: rebuilt, levels
       (lock, frozen 11 of 11, goals 10 of 10, faults 2 of 2, record 19 of 19)
   LAYERS PASS 8 of 58 layers differ, all on the may-differ list     (1.3 against 1.2)
   LAYERS PASS 13 of 58 layers differ, all on the may-differ list    (1.3 against 1.1)
   RELEASE-RUNS PASS
   ROUTE-CASE PASS: the spacing check fails on the case
   OWN CHECKS PASS                                                   (release 1.3)

The whole target took 176 minutes and ended with make's error, because
release 1.2's sign-off run was killed by the kernel's out-of-memory killer
(``Out of memory: Killed process ... (python3) anon-rss:6717904kB``). Three
sign-off runs and three sets of own scripts, among them two strict antenna
decks, ran side by side at that point. Release 1.2's database and GDS equal
its records, and its own scripts passed. ``signoff run
signoff/tohp_eco.toml -j 8`` was then run alone on the same build folder
from the same clone:

.. code-block:: text

   SIGNOFF PASS tohp-eco: 32 passed; not applicable: rebuilt, levels
       (lock, frozen 11 of 11, goals 10 of 10, faults 1 of 1, record 19 of 19), 42 minutes

``make signoff`` now runs release 1.3's sign-off run and own scripts after
those of releases 1.1 and 1.2 (commit 0141d78), so that at most two sign-off
runs share the machine, as in ``eco-06``. That order has not been run whole.

The three final databases have sha256 260ebab1... (release 1.1),
654e9120... (release 1.2) and 3ac9353e... (release 1.3), each equal to
its release's record. The release run of release 1.3 gave:

.. code-block:: text

   SIGNOFF PASS tohp-eco13: 32 passed; not applicable: rebuilt, levels
       (lock, faults 2 of 2, record 19 of 19; coverage 97.6% of lines and
        94.5% of branches, mutants 27 of 30 and 18 of 20 by the design's own
        bench alone)

Both faults failed ``reset_core``, one of the twelve counted runs, with and
without ``--release``. ``make eco13-handoff`` on this run's results wrote
release 1.3's views and read each back:

.. code-block:: text

   READ-BACK PASS
   HANDOFF PASS: 14 files in /work/rel14/build/eco13/handoff after 117 s

3. Records
==========

Release 1.3's final database has sha256 3ac9353e...
(``runs/release-1.3-database.sha256``), and its sealed and filled GDS the
per-layer record ``runs/release-1.3-layers.tsv``
(``flow/finish/layer_record.py``).
