.. ----------------------------------------------------------------------------
.. route-18.rst : release 2.1, the respin's layout and sign-off
.. ----------------------------------------------------------------------------

==============================================
Run route-18: Release 2.1
==============================================

1. Setup
========

Twelve threads throughout. Synthesis, floorplan and placement are
``route-17``'s (e1357b4; the RTL of 29a52e6 synthesizes to the same
netlist and ``1_synth.odb`` byte for byte, and no floorplan or placement
script changed after e1357b4). The tree stage ran with 639972f's tree
script, global route with 1715b98's capacity, and the route stage with the
routed repair of 62fb9ec, in a work folder beside the checkout; the result
was moved into ``build/flow`` and ``make signoff RECORD=--record`` ran at
29a52e6 from the finish stage on; ``signoff/pending`` then held the
utilization row and no standby row, and the fill timing row was added
after the run (25f6b03). No stage of the flow was repeated. A ``make signoff``
from a clean clone was not run in this session, so it has not been shown
that it rebuilds this database bit for bit.

2. Flow
=======

Tree stage: 232 gates, 20 at their trunk's start, 1,828 buffers below them
(``route-17``: 1,856). Global route: 0 overflows. Detailed route: 0
markers. The routed repair read setup -0.011 ns, hold -0.170 ns and 38
slew misses at core pins on its copy before repair; one round (26 drivers
sized up or buffered, 52 delay cells for hold, 187 nets routed again) gave
+0.525 ns and +0.039 ns with no electrical miss, so no second round ran.

3. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS tohp: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed, among them lock, bench (the twelve runs), coverage
(lines 98.8% and branches 96.1% with the extra runs, 97.2% and 94.4% by
the bench alone), mutants (30 of 30, and 19 of 20 in control logic, where
mutant 90 survives as before), faults, crossings (10 of 10 with the restart mask listed), equiv,
gatesim (24 of 24), slack and electrical in every mode and corner, clocks,
power, IR drop, routing, DRC (2,620 s) and LVS. Slack at each corner, the
worst of the three modes (``shift`` alone at the slow corner: +1.662 ns):

.. table::

   ================ ============ ============
   Corner           Setup        Hold
   ================ ============ ============
   slow_1p08V_125C  +0.525 ns    +0.140 ns
   typ_1p20V_25C    +2.968 ns    +0.086 ns
   fast_1p32V_m40C  +4.219 ns    +0.039 ns
   ================ ============ ============

The worst setup path at the slow corner runs from the processor's
``io_valid`` to ``dmem1``'s macro enable (+0.525 ns); ``dmem0`` to its
BIST capture registers, +0.356 ns in ``route-17``, no longer appears among
the worst. The scheduler path of ``route-17`` (+0.135 ns) was repaired in
the round.

``signoff run --release`` on the same build then passed:

.. code-block:: text

   SIGNOFF PASS tohp: 31 passed; not applicable: frozen, rebuilt, levels

with the record check holding the 19 figures of ``runs/signoff.csv``.
``make handoff`` wrote the 14 views and read each back (HANDOFF PASS, 150
s), and ``signoff lock`` gave LOCK PASS in the working checkout.

Power and IR drop are judged in the scheduler frame of 764 to 889 us of
the ``workload`` run, with every channel provisioned and every entry
firing; before this run, sign-off averaged the whole run (set-up over SPI
included).

4. Own scripts
==============

.. code-block:: text

   OPEN   utilization      UTILIZATION FAIL 53.6% ... outside 51 to 53%
   PASS   spare_coverage   SPARES PASS 49 groups, 1.43% of the other cells' area, farthest cell 169.9 um
   PASS   signal_layers    SIGNAL-LAYERS PASS 38273 routed signal and clock nets within Metal1 to Metal5
   PASS   pad_order        PAD-ORDER PASS 75 pads in the listed order
   OPEN   area_limits      AREA FAIL: repair and hold 82812 um2 over 40000
   PASS   scan_shift       SCAN PASS
   PASS   four_state       FOUR-STATE PASS
   PASS   bist_netlist     BIST PASS add_clk random phase, add_clk stopped
   PASS   standby_power    STANDBY PASS ratio 14.8%, limit 15%
   PASS   long_runs        LONG-RUNS PASS
   PASS   antenna_strict   ANTENNA-STRICT PASS ... worst net16488 200.5
   PASS   cell_power       CELL-POWER PASS: 17.887 mW, at most 22.0 mW
   OPEN   clock_latency    CLOCK-LATENCY FAIL: maximum latency over its bound
   FAIL   fill_timing      FILL TIMING FAIL: worst setup +0.273 ns, worst hold +0.016 ns ... with the drawn fill, 3 hold endpoints under +20 ps

With the drawn fill extracted, one endpoint reads hold under the goal of
+20 ps, in each mode at the fast corner: scheduler entry 3's
``data_out[19]`` scan input from entry 123's ``data_out[13]``, +0.055 ns on
sign-off's extraction and +0.016 ns with the fill. A delay cell there needs
an ECO on the routed database and a new sign-off, which did not fit this
session, so ``fill_timing`` stands in ``signoff/pending``; ``make signoff``
ended in error (OWN CHECKS FAIL), since that row was added after the
script ran.

Utilization is 53.6%: 818,465 um2 of cells (clock tree 44,132, repair
64,556, hold 18,256) and 703,946 um2 of macros in release 2.0's core. The
respin's registers (the NDF counts, the H3 queue, the restart mask and the
detector's record) and their logic took about 15,000 um2 and repair and
hold 4,800 um2 more than release 2.0's 799,301 um2. Within the band the
core needs about 11 um more on a side, a die of 2,425 x 2,760 um inside the
die goal, and so a new outline and a layout run from the floorplan, which
did not fit this session; the row stands in ``signoff/pending``. The
standby ratio (14.8%) now passes, and its pending row left.

5. Figures beside release 2.0
=============================

The table sets the figures beside release 2.0's (``route-14``, from its
record). Power and IR drop were judged over different windows: the whole
run for release 2.0, the full-load frame for release 2.1.

.. table::

   ================================== =================== ===================
   Figure                             ``route-14`` (2.0)  ``route-18`` (2.1)
   ================================== =================== ===================
   setup, slow corner                 +0.596 ns           +0.525 ns
   hold, worst mode and corner        +0.029 ns           +0.039 ns
   cell area                          799,301 um2         818,465 um2
   clock tree buffers and gates       44,879 um2          44,132 um2
   repair + hold buffers              77,994 um2          82,812 um2
   utilization                        53.0%               53.6%
   clock network power                4.26 mW (run)       5.11 mW (frame)
   standard-cell power                14.21 mW (run)      17.89 mW (frame)
   chip power                         54.07 mW (run)      60.99 mW (frame)
   IR drop VDD / VSS                  0.212% / 0.147%     0.360% / 0.150%
   standby ratio                      15.4%               14.8%
   register latency max, core/rx/add  3.696 / 3.079 /     3.670 / 3.019 /
                                      3.279 ns            3.545 ns
   strict antenna deck, worst         203.0               200.5
   ================================== =================== ===================
