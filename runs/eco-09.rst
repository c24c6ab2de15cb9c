.. ----------------------------------------------------------------------------
.. eco-09.rst : three releases rebuilt and signed off from a clean clone, one
..              target
.. ----------------------------------------------------------------------------

==========================================================================
Run eco-09: Releases 1.1, 1.2 and 1.3 From a Clean Checkout, One Target
==========================================================================

1. Setup
========

A clean clone of commit 1ae325a beside the locked limits, on a newly laid
machine of the same kind (15 cores, 47 GB), with ``build/`` a link to an
empty folder, ran ``make signoff`` at the pinned thread counts (twelve for
the flow, four for the revision router). This is the order of commit
0141d78: release 1.1 rebuilt from the frozen RTL and scripts and held to its
records, its sign-off run and own scripts beside the build of release 1.2
(``eco/``) and of release 1.3 (``eco13/``); release 1.2 held to its
records, with its own scripts and sign-off run; release 1.3's sign-off run
and own scripts last, after the first two sign-off runs had ended. At most
two sign-off runs shared the machine.

The commits after 1ae325a add the clearing-edge monitor (``make
eco13-clear-edge``, run by ``make ci``) and documents; none changes a file
that ``make signoff`` reads or the target's recipe.

2. Results
==========

.. code-block:: text

   BASE-IDENTITY PASS: database and every GDS layer equal release 1.1's
   SIGNOFF PASS tohp: 30 passed; not applicable: frozen, rebuilt, levels, faults
       (lock 2 of 2, slack 60 of 60, record 19 of 19)
   OWN CHECKS PASS                                                   (release 1.1)
   WIRES PASS: 17 nets rerouted, 0 clock nets, 0 cells added, removed, moved or resized
   LAYERS PASS 13 of 58 layers differ, all on the may-differ list    (1.2 against 1.1)
   BASE-IDENTITY PASS: database and every GDS layer equal release 1.2's
   SIGNOFF PASS tohp-eco: 32 passed; not applicable: rebuilt, levels
       (lock, frozen 11 of 11, goals 10 of 10, faults 1 of 1, record 19 of 19)
   OWN CHECKS PASS                                                   (release 1.2)
   check_routed: 2 rerouted nets, 109 shapes, no spacing violation
   WIRES PASS: 2 nets rerouted, 0 clock nets, 0 cells added, removed, moved or resized
   SIGNOFF PASS tohp-eco13: 32 passed; not applicable: rebuilt, levels
       (lock, frozen 11 of 11, goals 10 of 10, faults 2 of 2, record 19 of 19)
   LAYERS PASS 8 of 58 layers differ, all on the may-differ list     (1.3 against 1.2)
   LAYERS PASS 13 of 58 layers differ, all on the may-differ list    (1.3 against 1.1)
   RELEASE-RUNS PASS
   ROUTE-CASE PASS: the spacing check fails on the case
   OWN CHECKS PASS                                                   (release 1.3)

The whole target took 157 minutes and ended without error. The three
final databases have sha256 260ebab1... (release 1.1), 654e9120...
(release 1.2) and 3ac9353e... (release 1.3), each equal to its release's
record (``runs/release-1.1-database.sha256`` and the two after it), so the
layouts are those of ``eco-05``, ``eco-06``, ``eco-07`` and ``eco-08``.

Sign-off's slack figures: release 1.1 setup +0.752 ns at the slow corner and
hold +0.001 ns at the fast corner; releases 1.2 and 1.3 setup +0.752 ns and
hold +0.026 ns. The strict antenna deck found only the clock net to
``dmem1`` A_CLK over 200 on releases 1.2 and 1.3 (213.8, within 220), and
on release 1.1 three nets within the same tolerance, worst the same net.

The reset runs on the three releases' RTL ended as expected (table in the
README): ``reset_core`` and ``rx_half_core_reset`` fail on 1.1 and 1.2 and
pass on 1.3; ``reset_tx``, ``bist`` and ``tx_flip_core_reset`` fail on 1.1
and pass on 1.2 and 1.3; ``reset_core_running`` and ``bist_running`` pass
on all three.

3. Release run, views and fill timing on these results
======================================================

Three runs followed from the same clone on ``eco-09``'s results, side by
side (six, two and four threads):

.. code-block:: text

   signoff run signoff/tohp_eco13.toml --release -j 6       (31 minutes)
   SIGNOFF PASS tohp-eco13: 32 passed; not applicable: rebuilt, levels
       (lock, faults 2 of 2, record 19 of 19; coverage 97.6% of lines and
        94.5% of branches, mutants 90% of all and 90% of the control group
        by the design's own bench alone)

   make eco13-handoff
   READ-BACK PASS
   HANDOFF PASS: 14 files in /work/rel15/build/eco13/handoff after 134 s

   make eco13-fill-timing
   FILL TIMING PASS: worst setup +0.613 ns, worst hold +0.026 ns on
   sign-off's SPEF and with the drawn fill, 0 hold endpoints under +20 ps

Fast-corner hold is +26.3 ps on sign-off's extraction and +34.4 ps with
the drawn fill (``bist`` and ``func``), as in ``eco-07``. The release
run's surviving mutants are 5, 12 and 17 of all modules (27 of 30 killed)
and 90 and 97 of the control logic (18 of 20): 12 and 97, in the receive
framer, are killed by the extra bench run ``frame_loss``, which a release
run does not count, and 5, 17 and 90 are those of the README's mutant
table.

The clearing-edge monitor (``make eco13-clear-edge``) is not part of this
run; it passed at commit fcd74c9 in a clean clone by ``.ci/run`` with an
empty HOME (11.7 minutes for all of CI), and failed on its fault as it
must.
