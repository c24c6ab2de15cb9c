.. ----------------------------------------------------------------------------
.. eco-07.rst : release 1.3 built on release 1.2 and signed off
.. ----------------------------------------------------------------------------

==================================================================
Run eco-07: Release 1.3 on Release 1.2's Database, First Sign-off
==================================================================

1. Cause
========

Releases 1.1 and 1.2 clear the receive frame edge detector (its
synchronizer, level, arming and pulse) with ``core_rx_rst_n``. After a core
reset the scheduler and processor leave reset on ``core_rst_n`` two core
cycles earlier, and the cleared synchronizer needs three more cycles to
bring the level to the toggle. An event released in those cycles with the
receive toggle at 1 latches half 1, the half being captured (run
``rx_half_core_reset`` of ``eco-06``). With the toggle at 0, and after a
receive reset or BIST, no edge shows on release, so the first flip only
arms and the scheduler aligns one frame late.

2. Fix
======

``eco13/rtl.patch`` moves the receive detector's synchronizer, level and
arming to ``core_base_rst_n``, the pad reset level. Only the pulse keeps
``core_rx_rst_n``. In the netlist this is four reset pins moved, with no
cell added (``eco13/function.edits``):

.. table::

   =========================================================== ===================== ===============
   Pin                                                         From                  To
   =========================================================== ===================== ===============
   ``u_core.u_rx_frame_sync.u_sync.stage1$_DFF_PN0_/RESET_B``   ``core_rx_rst_n``     ``net13190``
   ``u_core.u_rx_frame_sync.u_sync.data_out$_DFF_PN0_/RESET_B`` ``core_rx_rst_n``     ``net13190``
   ``u_core.u_rx_frame_sync.level$_DFF_PN0_/RESET_B``           ``core_rx_rst_n``     ``net13190``
   ``u_core.u_rx_frame_sync.armed$_DFFE_PN0P_/RESET_B``         ``core_rx_rst_n``     ``net13190``
   =========================================================== ===================== ===============

``net13190`` is the pad reset tree's net nearest the detector. Its
``sg13g2_buf_1`` (``place13191``) drove three reset pins 270 um above the
detector and now drives seven, with 328 um of wire against 32 um before.
``core_rx_rst_n``, driven by an ``sg13g2_a21o_1`` beside the pulse flop,
keeps the pulse and one buffer and drops from 315 um to 43 um. No spare
cell was needed, so the spare table of the revision is empty: every spare
cell that release 1.2 left is still unused.

``flow/eco/route_changed.py`` routed the two nets on release 1.2's final
database (sha256 654e9120...) with the other 36,330 nets held, at four
threads, in one attempt:

.. code-block:: text

   route_changed: 2 nets to route, 36330 nets held
   route_changed: attempt 1, 0 markers, 0 held nets in them
   WIRES PASS: 2 nets rerouted, 0 clock nets, 0 cells added, removed, moved or resized

The router's session holds the other nets as special wiring, which it does
not keep at the full Metal2 spacing of regular wiring (``eco-03``). The new
stage check ``flow/eco/check_routed.py`` reads the routed database in a
session of its own, where the held wires are ordinary wiring again, and
measures every Metal1 to Metal5 and Via1 to Via4 shape of the rerouted nets
against every shape of other nets, special wiring, cell pins and
obstructions within reach, using the width and parallel run length table
and the cut spacing of the technology LEF. It passed with 109 shapes and no
violation. On a copy of the result with a Metal2 wire of a new net placed
0.1 um beside ``net13190`` (``tests/check_routed_case.py``,
``make eco13-route-case``) it failed:

.. code-block:: text

   Metal2 spacing net13190 to check_routed_case 0.100 um < 0.210 um at (1413.500 996.980) ...
   check_routed: 5 spacing violations of 2 rerouted nets

The router's own checker, ``drt::check_drc``, was tried first for this
stage. It reported no marker on that case, nor on a wire placed on top of
``net13190`` (a short), so it does not read routed nets in a session of its
own and was dropped. A rerun of ``eco-03``'s edit lists on ``route-09``'s
database did not reproduce ``eco-03``'s three spacings (the closest pair
came out 0.28 um apart), so the check could not be tried on them. It
passes on release 1.2's 27 rerouted nets (1,089 shapes).

3. Transmit flip inside a core reset (R24)
==========================================

A core reset holds the transmit edge detector's pulse and ``ohb_tx_copy``,
so a flip inside it changes the write half with no copy, and a copy running
when it comes ends early. Restoring the first case needs a flag that the
flip sets while the core is in reset and that starts a copy as the core
leaves it. The transmit arming flop, unused since release 1.2, could hold
that flag on the pad reset, with three spare gates of group g05 for its set
and clear terms and for an OR into the pulse. The flag's set term must read
the core reset itself, so ``core_rst_n`` becomes data into a flop, a reset
to data path that the design has nowhere else. Restoring the second case
needs to know, once the core leaves reset, that a copy was running when it
came, and the copy's state is cleared by the reset itself. That takes a
second register, which no spare group has. A fix of the first case alone
would still leave the second and would need the same host rule, so it was
not built. The behaviour stays as the specification states it (section
8.1). ``tx_flip_core_reset`` checks it and passes on releases 1.2 and 1.3,
``tx_flip_core_reset_copied``, which expects the copy, is a listed miss
(``make eco13-listed-misses``), and the integration notes (section 6) give
the host rule: after a core reset the routines store again every transmit
overhead word that they do not store in every frame.

4. Results
==========

``make eco13-gds`` on the working build folder at commit 718741c's inputs
(release 1.2 from ``eco-06``), 9 minutes, then ``make eco13-checks
RECORD=--record``, 48 minutes:

.. code-block:: text

   SIGNOFF PASS tohp-eco13: 31 passed; not applicable: rebuilt, levels, record
       (lock 1 of 1, equiv 6 of 6, rtl 6 of 6, frozen 11 of 11, goals 10 of 10,
        faults 2 of 2, bench 17 of 17, gatesim 24 of 24, drc 3 of 3, lvs 26 of 26)
   LAYERS PASS 8 of 58 layers differ, all on the may-differ list      (against release 1.2)
   LAYERS PASS 13 of 58 layers differ, all on the may-differ list     (against release 1.1)
   RELEASE-RUNS PASS
   ROUTE-CASE PASS: the spacing check fails on the case
   OWN CHECKS PASS

Both faults failed ``reset_core``: restoring release 1.2's receive detector
sends J0 ``01`` where the last complete frame has ``5b``, and moving only
the arming back to ``core_rx_rst_n`` lets the scheduler align one frame
late. Coverage reached 97.6% of lines and 94.5% of branches with the
design's own bench alone, and mutants 27 of 30 and 18 of 20 there, with the
survivors 5, 17 and 90 of ``route-09``. The record check wrote the 17
figures of ``tohp-eco13`` to ``runs/signoff.csv``.

Against release 1.2, the changed layers are Metal2, Via2, Metal3, Via3 and
Metal4 and the fill of Metal2, Metal3 and Metal4. Against release 1.1 they
are the 13 of release 1.2. Release 1.3's final database has sha256
3ac9353e....

Slack of release 1.3 on sign-off's extraction, the worst of the register
and port checks, equals release 1.2's to 0.01 ps:

.. table::

   ====== ================ ========== ==========
   Mode   Corner           Setup      Hold
   ====== ================ ========== ==========
   func   slow_1p08V_125C  +0.752     +0.174
   func   typ_1p20V_25C    +3.179     +0.091
   func   fast_1p32V_m40C  +4.348     +0.026
   shift  slow_1p08V_125C  +1.826     +0.174
   shift  typ_1p20V_25C    +4.420     +0.091
   shift  fast_1p32V_m40C  +5.750     +0.026
   bist   slow_1p08V_125C  +0.752     +0.174
   bist   typ_1p20V_25C    +3.179     +0.091
   bist   fast_1p32V_m40C  +4.348     +0.026
   ====== ================ ========== ==========

``make eco13-fill-timing`` (drawn fill at 0.2 um extracted as grounded
metal beside sign-off's extraction, every mode at the slow, typical and
fast corners), 10 minutes:

.. code-block:: text

   func   fast_1p32V_m40C  hold      +0.026    +0.034    -0.128
   func   slow_1p08V_125C  setup     +0.752    +0.613    -1.866
   FILL TIMING PASS: worst setup +0.613 ns, worst hold +0.026 ns on sign-off's SPEF
       and with the drawn fill, 0 hold endpoints under +20 ps

The columns are sign-off's extraction, the extraction with the fill, and
the geometric bound on the fill's capacitance, which is not taken as the
chip's (``fill-01``). Both figures equal release 1.2's in ``eco-05``.

The strict antenna deck finds only the clock net to ``dmem1``'s A_CLK over
the kit's ratio (213.8), as in release 1.2, so both rerouted nets are under
200.

5. Not checked here
===================

This run was made on a build folder that already held releases 1.1 and 1.2,
so it did not rebuild them. ``eco-08`` repeats everything from a clean
clone.
