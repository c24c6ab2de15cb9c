.. ----------------------------------------------------------------------------
.. eco-06.rst : reset runs of release 1.2 on both releases' RTL
.. ----------------------------------------------------------------------------

==========================================================
Run eco-06: Reset Runs on Both Releases, Release Run Again
==========================================================

1. Cause
========

Release 1.2's runs ``reset_tx``, ``reset_core`` and ``bist`` each stop the
scheduler after an event has stored into the write half before the first
flip after a reset, and keep it stopped past the second flip, so that a
first flip without a copy shows as older overhead in the add frames. On
release 1.1's RTL all three fail. Release 1.1 loses that overhead after a
transmit reset, and also after a core reset with the transmit toggle at 0,
after the pad reset and after BIST, because each of these clears the
transmit edge detector of the core end. Runs of those resets that pass on
both releases therefore cannot store only before the first flip.

2. Fix
======

Two runs repeat the resets of ``reset_core`` and ``bist`` with the
scheduler left running (commit 16da874, ``eco/bench.patch``):

.. table::

   ====================== ==================================================
   Run                    Resets
   ====================== ==================================================
   ``reset_core_running`` core soft reset in row 2 of receive frames 3 and
                          6, the transmit toggle at 1 and at 0
   ``bist_running``       the pad reset at the start, then BIST over SPI in
                          add frame 5 and the routine loaded again
   ====================== ==================================================

An event stores between every two flips, so a flip without a copy loses
nothing that the next event does not write again, and the add frames after
the next two flips of each reset must carry the numbers that the model
gives. The model refuses either run unless an event stores before each of
those flips and the sequence bytes of the frames after them are compared.
The bench takes twelve runs at most, so both are an extra bench of
``signoff/tohp_eco.toml``, which coverage and mutants play.

``tests/release_runs.sh`` builds the release 1.2 bench twice with
Verilator, once with release 1.2's patched RTL and once with release 1.1's
frozen RTL, plays five runs on each and compares each outcome with its
expected one. A failure counts only as a transmit comparison at the end of
a whole run; a crash, a time-out or any other failure is an error. The
kit's cell models are built from UDPs, so the cells that the RTL
instantiates get their logic functions in ``tests/release_runs_cells.sv``;
the SRAMs keep the kit's models. ``make eco-release-runs``, ``make ci`` and
``make eco-signoff`` run it.

3. Results
==========

``tests/release_runs.sh`` at commit 16da874, 12 s:

.. code-block:: text

   run                  release  expected result   first
   reset_core_running   1.1      pass     pass
   reset_core_running   1.2      pass     pass
   bist_running         1.1      pass     pass
   bist_running         1.2      pass     pass
   reset_tx             1.1      fail     fail     BENCH FAIL tx at 764103.0 ns: entry 38908 (frame 4, ...
   reset_tx             1.2      pass     pass
   reset_core           1.1      fail     fail     BENCH FAIL tx at 1014101.0 ns: entry 58348 (frame 6, ...
   reset_core           1.2      pass     pass
   bist                 1.1      fail     fail     BENCH FAIL tx at 514104.0 ns: entry 19468 (frame 2, ...
   bist                 1.2      pass     pass
   RELEASE-RUNS PASS

The script was seen failing on two bad inputs. With release 1.2's RTL given
as release 1.1's (``BASE_DESIGN_JSON=build/eco/design.json``), ``reset_tx``,
``reset_core`` and ``bist`` pass where they must fail, and it ends with
``RELEASE-RUNS FAIL: a run did not end as expected``. With the case folder
of ``bist_running`` removed, both builds end that run with ``BENCH FAIL spi
at 0.0 ns: cannot open ...``, which it counts as an error, and it fails the
same way.

``signoff run signoff/tohp_eco.toml --release -j 9`` from a clean clone of
16da874 beside the locked limits, on ``eco-05``'s results (release 1.2's
final database, sha256 654e9120..., unchanged), took 23 minutes:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed      (lines 97.4%, branches 94.3%)
   PASS  mutants      2 of 2 items passed      (27 of 30, 18 of 20)
   PASS  faults       1 of 1 items passed      (first_flip_arms caught by run/test=reset_tx)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS tohp-eco: 32 passed; not applicable: rebuilt, levels

A release counts no extra bench, so this run did not play the two new runs;
its figures equal ``eco-05``'s release run.

One ``make signoff`` from another clean clone of 16da874 beside the locked
limits, with ``build/`` a link to an empty folder, at the pinned twelve
threads, took 118 minutes and rebuilt both releases:

.. code-block:: text

   BASE-IDENTITY PASS: database and every GDS layer equal release 1.1's
   SIGNOFF PASS tohp: 30 passed; not applicable: frozen, rebuilt, levels, faults
       (lock 1 of 1, record 19 of 19)
   WIRES PASS: 17 nets rerouted, 0 clock nets, 0 cells added, removed, moved or resized
   SIGNOFF PASS tohp-eco: 32 passed; not applicable: rebuilt, levels
       (lock, frozen 11 of 11, goals 10 of 10, faults 1 of 1, record 19 of 19)
   LAYERS PASS 13 of 58 layers differ, all on the may-differ list
   RELEASE-RUNS PASS
   OWN CHECKS PASS  (each release)

Release 1.2's final database has sha256 654e9120... again, and release
1.1's 260ebab1.... In ``tohp-eco`` coverage and mutants played the extra
benches too, and both new runs gave BENCH PASS there: lines 98.5%,
branches 95.5%, mutants 28 of 30 and 19 of 20 (survivors 5, 17 and 90).
Commit 2c88d0f, after this run, adds the listed miss of section 4 to the
model and the case files; it changes neither the flow's inputs nor any run
that either configuration plays.

4. Simulators
=============

Under Icarus, ``reset_core`` fails on both releases (ALARM bit 1 set and
three events fewer than the model's least), and so does
``reset_core_running``. The first frame event after the pad reset reads a
word of the receive half that no frame has written yet. The kit's SRAM
model leaves such a word unknown, where Verilator reads 0, and the unknown
reaches a branch of ``frame.S``, whose not-taken path stores it as
FRAME_LAST, so that the frame events after it abort. With the receive
buffer's memory set to 0 at time 0 by an extra top module, both runs pass
under Icarus. ``tests/release_runs.sh`` uses Verilator for that reason, as
sign-off does.

The trace of that run also showed a fault of both releases. The scheduler,
the processor and the I/O fabric leave reset with ``core_rst_n``, and the
receive edge detector two core cycles later with ``core_rx_rst_n``. After a
core reset the scheduler begins a frame in its first cycle and an event
released there latches the receive half while the detector's level still
reads 0. With the receive toggle at 1 that event reads the half that the
receiver is filling, not the last complete frame. Release 1.1's transmit
level has the same reset, so there such an event writes into the half being
sent; release 1.2's transmit level follows the pad reset only. The receive
case is not fixed.

The run ``rx_half_core_reset`` (``eco/bench.patch``) shows it. It gives one
core reset with the receive toggle at 1 and the scheduler left enabled, runs
the overhead routine in entry 0 and puts a line error on J0 of the last
complete receive frame, so that the two halves differ there. The model
refuses the run unless the toggle is at 1 at the reset and the event
released with it is the only one to store before the next flip (seen
refusing with the reset one frame later and with the receive line not
delayed). ``make eco-listed-misses`` plays it on both releases:

.. code-block:: text

   rx_half_core_reset   1.1   pass  fail  BENCH FAIL tx at 499907.0 ns: entry 18364 (frame 1, row 8, byte 4)
                                          class 4: 7c (before scrambling 05), sequence number 05 after 03 in the same frame
   rx_half_core_reset   1.2   pass  fail  BENCH FAIL tx at 514053.0 ns: entry 19464 (frame 2, row 0, byte 24)
                                          class 1: 01 (before scrambling 01), expected 5b (before scrambling 5b)
   RELEASE-RUNS FAIL: a run did not end as expected

On release 1.2, add frame 2 of the compared file (add frame 4 of the run)
sends J0 as 01, the frame being captured, where the last complete frame
carries 5b. On release 1.1 the event also writes the sequence number into
the transmit half being sent, in the middle of add frame 3 of the run. The
run is a listed miss, kept out of CI and ``make signoff``.

5. Not run
==========

The two new runs were not played at gate level: sign-off's gate-level check
plays the design's bench alone. The receive-half fault of section 4 was not
fixed, and no revision was started for it.
