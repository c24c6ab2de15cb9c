.. ----------------------------------------------------------------------------
.. eco-05.rst : release 1.1 rebuilt and release 1.2 built and signed off
..              from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================================
Run eco-05: Both Releases From a Clean Checkout, SIGNOFF PASS on Each
=====================================================================

1. Setup
========

A clean clone of commit 94a44ba, with ``build/`` a link to an empty folder,
ran ``make signoff`` at the pinned twelve threads (revision router at four).
The one target rebuilt release 1.1 from the frozen RTL and scripts, checked
the rebuild against release 1.1's records (``tests/base_identity.sh``),
signed it off with ``signoff/tohp.toml``, built release 1.2 on it from the
edits in ``eco/``, signed that off with ``signoff/tohp_eco.toml``, and ran the
own scripts on each. It compared the figures of both with
``runs/signoff.csv`` (the record check: ``route-09``'s for ``tohp``,
``eco-04``'s for ``tohp-eco``). The clone lay outside the folder that holds
the locked limits, so the lock check was not applicable in that run; the
release run below, from a clone beside them, passed it.

After it, from a clean clone of commit dc4abc0 on the same build folder
(the commits in between add the targets ``eco-handoff`` and
``eco-fill-timing`` and documents, none an input of the build):
``signoff run signoff/tohp_eco.toml --release -j 9``, ``make eco-handoff``
and ``make eco-fill-timing``, side by side.

2. Results
==========

.. code-block:: text

   BASE-IDENTITY PASS: database and every GDS layer equal release 1.1's
       (database sha256 260ebab1..., 58 of 58 layers equal to runs/release-1.1-layers.tsv)
   SIGNOFF PASS tohp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
       (record 19 of 19: every figure equal to route-09's)
   route_changed: attempt 2, 0 markers, 0 held nets in them
   WIRES PASS: 17 nets rerouted, 0 clock nets, 0 cells added, removed, moved or resized
   LAYERS PASS 13 of 58 layers differ, all on the may-differ list
   SIGNOFF PASS tohp-eco: 31 passed; not applicable: lock, rebuilt, levels
       (record 19 of 19: every figure equal to eco-04's; goals 10 of 10; faults 1 of 1; frozen 11 of 11)
   OWN CHECKS PASS  (each release: utilization, spare coverage, signal layers, scan shift,
                     four-state, BIST on the netlist, standby power, long runs, strict antenna)
   HANDOFF PASS: 14 files in build/eco/handoff after 97 s   (READ-BACK PASS)
   FILL TIMING PASS: worst setup +0.613 ns, worst hold +0.026 ns on sign-off's SPEF
       and with the drawn fill, 0 hold endpoints under +20 ps

The strict antenna deck lists 34 markers on three nets over the kit's ratio
in release 1.1 (worst 213.8 on the clock net to ``dmem1``'s A_CLK, then
210.9 and 205.0) and 8 markers on that clock net alone in release 1.2, each
within the 220 that sign-off's guidance lets stand against the limit of 200.

Release 1.2's final database has sha256 654e9120... (``runs/release-1.2-database.sha256``),
and its sealed and filled GDS the per-layer record
``runs/release-1.2-layers.tsv`` (``flow/finish/layer_record.py``).

Times from the clone to the verdict: 109 minutes. The base flow to its
sealed GDS took 55 minutes; the revision's routing 6, its final report and
GDS 8; the base's sign-off run 45 and the revision's 40, side by side.

3. Release 1.2 beside release 1.1
=================================

Sign-off's worst slack in ns (``tohp`` of this run, equal to ``route-09``;
``tohp-eco`` of this run):

.. table::

   ====== ================ ========== ========== ========== ==========
   Mode   Corner           Setup 1.1  Setup 1.2  Hold 1.1   Hold 1.2
   ====== ================ ========== ========== ========== ==========
   func   slow_1p08V_125C  +0.752     +0.752     +0.129     +0.174
   func   typ_1p20V_25C    +3.179     +3.179     +0.059     +0.091
   func   fast_1p32V_m40C  +4.348     +4.348     +0.001     +0.026
   shift  slow_1p08V_125C  +1.826     +1.826     +0.129     +0.174
   shift  typ_1p20V_25C    +4.420     +4.420     +0.059     +0.091
   shift  fast_1p32V_m40C  +5.750     +5.750     +0.001     +0.026
   bist   slow_1p08V_125C  +0.752     +0.752     +0.129     +0.174
   bist   typ_1p20V_25C    +3.179     +3.179     +0.059     +0.091
   bist   fast_1p32V_m40C  +4.348     +4.348     +0.001     +0.026
   ====== ================ ========== ========== ========== ==========

Other figures of release 1.2: 37,858 standard cells (831,313 um2), 0 cells
added, removed, resized or moved, 22 nets rerouted, wire length 3,237,644
um, 0 DRC markers, LVS 26 of 26, IR drop 0.330% on VDD, power 65.84 mW at
the typical corner (estimate), coverage 98.5% of lines and 95.5% of
branches, mutants 28 of 30 and 19 of 20.

4. Timing with the drawn fill
=============================

``make eco-fill-timing`` ran ``flow/eco/fill_timing.sh`` (method in
``fill-01.rst``) on release 1.2's database, sign-off's parasitics of this
run and the sealed and filled GDS, at the drawn clearance of 0.2 um, first
at the slow and fast corners (commit dc4abc0, 493 s), then again with the
typical corner added to the script (section 7; 455 s at eight jobs). The
slow and fast figures of the two runs are equal. Its timing of sign-off's
SPEF equals sign-off's at every endpoint (0.000 ps largest difference), and
its extraction without fill equals sign-off's SPEF. Worst slack in ns:

.. table::

   ====== ================ ========= ========= ========= ========= ========= =========
   Mode   Corner           Setup     Setup     Setup     Hold      Hold      Hold
                           sign-off  fill      bound     sign-off  fill      bound
   ====== ================ ========= ========= ========= ========= ========= =========
   func   slow_1p08V_125C  +0.752    +0.613    -1.866    +0.174    +0.149    -0.035
   func   typ_1p20V_25C    +3.179    +3.014    +2.267    +0.091    +0.105    +0.001
   func   fast_1p32V_m40C  +4.348    +4.258    +3.856    +0.026    +0.035    -0.128
   shift  slow_1p08V_125C  +1.826    +1.803    +1.413    +0.174    +0.149    -0.035
   shift  typ_1p20V_25C    +4.420    +4.407    +4.139    +0.091    +0.105    +0.001
   shift  fast_1p32V_m40C  +5.750    +5.743    +5.419    +0.026    +0.035    -0.128
   bist   slow_1p08V_125C  +0.752    +0.613    -1.866    +0.174    +0.149    -0.035
   bist   typ_1p20V_25C    +3.179    +3.014    +2.267    +0.091    +0.105    +0.001
   bist   fast_1p32V_m40C  +4.348    +4.258    +3.856    +0.026    +0.035    -0.128
   ====== ================ ========= ========= ========= ========= ========= =========

No endpoint is under +20 ps of hold on either sign-off's SPEF or the
extraction with the fill, in any mode at any corner. The worst fast
hold endpoint is ``u_sched.read_select[121]/SCD`` from
``u_io_fabric.store_addr[2]`` on sign-off's SPEF (+26.3 ps) and
``u_regs.sched_enable/SCD`` from ``u_regs.u_alarm.data_out[7]`` with the
fill (+34.8 ps). The fill adds 55.6 pF over 36,332 nets (median 7.9% of a
net's own capacitance).

The geometric bound, which overstates the fill's capacitance about seven
times (``fill-01.rst``, section 2), reads hold below zero at the
``rf1`` BIST data input ``B_BIST_DIN[30]`` (-0.128 ns fast) and setup
-1.866 ns slow. As in ``fill-01`` those figures are not taken as the
chip's, and the bound was not tightened.

5. Hand-off views
=================

``make eco-handoff`` wrote the views of section 13 of the integration notes
from release 1.2's final database and sealed GDS into
``build/eco/handoff`` (14 files with a manifest) and read each back. The
read-back timing of the netlist, SPEF and SDC equals sign-off's (fast func
hold +0.026 ns, slow func setup +0.752 ns).

6. Release run
==============

``signoff run signoff/tohp_eco.toml --release -j 9`` from the clone of
dc4abc0 beside the locked limits, on this run's results, took 23 minutes:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       11 of 11 items passed
   PASS  coverage     3 of 3 items passed      (lines 97.4%, branches 94.3%, the design's own bench alone)
   PASS  mutants      2 of 2 items passed      (27 of 30, 18 of 20; survivors 5, 12, 17, 90)
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        10 of 10 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS tohp-eco: 32 passed; not applicable: rebuilt, levels

Survivor 12 is killed by the extra bench run ``frame_loss``, which a release
does not count, as in release 1.1; 5, 17 and 90 have the proofs of
``make mutant-proofs``.

7. After the release run
========================

The commits after dc4abc0 change no input of the build: ``make handoff``
writes both releases' views (run again on this build: 14 files each, every
read-back passing, release 1.2's netlist with the same checksum as
before), ``flow/eco/fill_timing.sh`` times the typical corner too (section
4), and ``make eco-picture`` draws ``runs/release-1.2-changes.png`` from
release 1.2's database and ``flow/eco/compare_wires.py``'s list of changed
nets (22 nets, 533 wire shapes).
