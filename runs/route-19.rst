.. ----------------------------------------------------------------------------
.. route-19.rst : release 2.2, release 2.1 in release 1.3's outline
.. ----------------------------------------------------------------------------

==============================================
Run route-19: Release 2.2
==============================================

1. Setup
========

Release 2.1 (``route-18``) left two own scripts open. Utilization read
53.6% against 51% to 53%, because the respin's cells (818,465 um2) sat in
release 2.0's core, and hold with the drawn fill read +16 ps against +20 ps
at one scan input of scheduler entry 3, where sign-off's extraction read
+55 ps.

Two settings changed at 506582e, and nothing else:

- Outline. The core is sized again from ``route-18``'s cell area, which
  gives release 1.3's core of 3,556 sites by 452 rows (1,706.88 x 1,708.56
  um) and die of 2,437 x 2,760 um, 52.2% for ``route-18``'s cells.
- Hold target of the routed repair, 25 ps to 70 ps on sign-off's
  extraction. In ``route-18`` the fill took up to 39 ps at the fast corner,
  from the 63 endpoints that lost more than 15 ps, whose capture clocks come
  0.4 to 0.9 ns after their launch clocks (about 5% of that skew). Sign-off's
  extraction then held 53 endpoints under 60 ps and 120 under 70 ps.

The flow ran once from an empty build folder at 506582e with twelve
threads (2,430 s from synthesis to the final report), and ``make signoff
RECORD=--record`` followed on the same build at 506582e. No stage was
repeated.

2. Flow
=======

Placement: 49.8% utilization before the tree (``flow/check_floorplan.tcl``).
Global route: 0 overflows (Metal2 26.2%, Metal3 22.7% of capacity), setup
-0.09 ns on the global-route estimate. Detailed route: 0 markers. The
routed repair read setup +0.017 ns, hold -0.055 ns and 32 slew misses at
core pins on its copy before repair. Round 1 sized up or buffered 17
drivers and put 116 delay cells before endpoints under 70 ps (setup
+0.802 ns, hold +0.055 ns); round 2 added 7 (hold +0.070 ns); round 3 was
not needed.

3. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS tohp: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed, among them lock, bench, coverage (lines 98.8%,
branches 96.1%), mutants, faults, crossings (10 of 10), equiv, gatesim (24
of 24), slack and electrical in every mode and corner, clocks, power, IR
drop, routing, DRC (2,551 s) and LVS. Slack at each corner, the worst of the
three modes (``shift`` alone at the slow corner: +1.696 ns):

.. table::

   ================ ============ ============
   Corner           Setup        Hold
   ================ ============ ============
   slow_1p08V_125C  +0.802 ns    +0.202 ns
   typ_1p20V_25C    +3.060 ns    +0.125 ns
   fast_1p32V_m40C  +4.269 ns    +0.070 ns
   ================ ============ ============

The worst setup path at the slow corner runs from ``dmem0``'s read data to
its BIST capture register (+0.802 ns). The worst hold is a scan input of
scheduler entry 23 from entry 83 at the fast corner.

4. Own scripts
==============

.. code-block:: text

   PASS   utilization      UTILIZATION PASS 52.1% core 1,706.88 x 1,708.56 um die 2,437 x 2,760 um
   PASS   spare_coverage   SPARES PASS 49 groups, 1.44% of the other cells' area, farthest cell 175.0 um
   PASS   signal_layers    SIGNAL-LAYERS PASS 38207 routed signal and clock nets within Metal1 to Metal5, 55 port pins on the pads
   PASS   pad_order        PAD-ORDER PASS 75 pads in the listed order
   OPEN   area_limits      AREA FAIL: repair and hold 82190 um2 over 40000
   PASS   scan_shift       SCAN PASS
   PASS   four_state       FOUR-STATE PASS
   PASS   bist_netlist     BIST PASS add_clk random phase, add_clk stopped
   PASS   standby_power    STANDBY PASS ratio 13.8%, limit 15%
   PASS   long_runs        LONG-RUNS PASS
   PASS   antenna_strict   ANTENNA-STRICT PASS 30 markers on 3 nets over the kit's ratio, all within the tolerance of 1.1 (0 pad nets), worst net11678 206.3, deck 1337 s
   PASS   cell_power       CELL-POWER PASS: 17.686 mW, at most 22.0 mW
   OPEN   clock_latency    CLOCK-LATENCY FAIL: maximum latency over its bound
   PASS   fill_timing      FILL TIMING PASS: worst setup +0.554 ns, worst hold +0.066 ns on sign-off's SPEF and with the drawn fill, 0 hold endpoints under +20 ps

The two rows that ``route-18`` left open now pass, and their rows left
``signoff/pending`` before the run. With the fill extracted the worst hold
endpoint is entry 83's ``data_out[16]`` scan input, +66 ps; the fill added
55.0 pF in all, 9.5 pF of it on clock nets. Area and register latency stay
open. The hold cells of the higher target took no more area than in
``route-18`` (hold 17,358 um2 against 18,256). The maxima of register
latency fell from 3.670 / 3.019 / 3.545 ns to 3.238 / 3.017 / 3.267 ns
(core, rx, add), still over 2.690 / 2.306 / 2.206 ns; the cause of the
change was not analysed.

``make signoff`` ended with exit status 0. The pad pitches, read from the
final database with a short OpenROAD query that is not in the tree, are
98 um south, 208 um north, 91 um west and 81 um east, those of release 1.3.

5. Figures beside release 2.1
=============================

The table sets the figures beside release 2.1's (``route-18``, from its
record). Power and IR drop are judged in the full-load frame in both.

.. table::

   ================================== =================== ===================
   Figure                             ``route-18`` (2.1)  ``route-19`` (2.2)
   ================================== =================== ===================
   core                               1,683.84 x          1,706.88 x
                                      1,685.88 um         1,708.56 um
   die                                2,414 x 2,760 um    2,437 x 2,760 um
   setup, slow corner                 +0.525 ns           +0.802 ns
   hold, worst mode and corner        +0.039 ns           +0.070 ns
   hold with the drawn fill           +0.016 ns           +0.066 ns
   cell area                          818,465 um2         815,963 um2
   clock tree buffers and gates       44,132 um2          42,335 um2
   repair + hold buffers              82,812 um2          82,190 um2
   utilization                        53.6%               52.1%
   clock network power                5.11 mW             4.90 mW
   standard-cell power                17.89 mW            17.69 mW
   chip power                         60.99 mW            60.79 mW
   IR drop VDD / VSS                  0.360% / 0.150%     0.224% / 0.156%
   standby ratio                      14.8%               13.8%
   register latency max, core/rx/add  3.670 / 3.019 /     3.238 / 3.017 /
                                      3.545 ns            3.267 ns
   strict antenna deck, worst         200.5               206.3
   wire length                        3.77 m              3.56 m
   ================================== =================== ===================

6. Rebuild from a clean clone
=============================

``make signoff`` (without ``RECORD``) ran in a fresh clone of 7bdbc36, whose
design files are those of 506582e, from an empty build folder. Its final
database has the same sha256 (25261edd...) as ``route-19``'s, and its
sealed GDS differs only in the file's timestamps: KLayout's layout
comparison reads the two as identical. Sign-off there:

.. code-block:: text

   SIGNOFF PASS tohp: 30 passed; not applicable: lock, frozen, rebuilt, levels

with the record check holding the 19 figures of ``runs/signoff.csv`` (the
lock check has no lock beside a fresh clone). The own scripts gave the same
verdicts as in section 4 (hold with the fill +0.066 ns again), and ``make
signoff`` exited with status 0 after 2 hours 7 minutes. In a second clone
of 7bdbc36, ``.ci/run`` passed with an empty HOME in 881 s, and its
placed database equals ``route-19``'s byte for byte.
