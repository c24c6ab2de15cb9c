.. ----------------------------------------------------------------------------
.. route-20.rst : release 2.3, the transmit copy across a core reset
.. ----------------------------------------------------------------------------

==============================================
Run route-20: Release 2.3
==============================================

1. Setup
========

Release 2.2 lost transmit overhead around a core reset in two cases. A copy
that a core reset cut short was made again from word 0 over a word that an
event had stored since the flip, because the core reset cleared
``ohb_tx_copy``'s record of such words and the detector's catch-up pulse
cleared it again. A cut copy followed by a flip inside the same reset was
not made at all, because the flip brought the toggle back to the level that
the detector had last served. The bench runs ``tx_copy_cut_store`` and
``tx_copy_cut_flip`` play the two cases from the reference model and fail
on release 2.2's RTL:

.. code-block:: text

   tx_copy_cut_store  BENCH FAIL tx at 912687.0 ns: entry 47552 (frame 4, row 8, byte 32) class 1: d8 (before scrambling 26), expected d9 (before scrambling 27)
   tx_copy_cut_flip   BENCH FAIL tx at 1090850.0 ns: entry 57272 (frame 5, row 8, byte 32) class 1: a3 (before scrambling 5d), expected a0 (before scrambling 5e)

The mend (f763979) keeps the copy's destination half and one bit a word,
which tells whether the word's current value lies in the destination or in
the other half, on the pad reset alone. A store into the destination or a
copied word sets its bit, every flip inverts the bits, one inside a core
reset included, and the copy sequence starts again from word 0 as the core
leaves reset and copies the words whose bit is clear. The catch-up pulse
leaves the transmit detector. Both runs pass on the mended RTL, with every
other bench and extra run.

2. Flow
=======

Synthesis to the tree stage ran once from an empty build folder at
f763979. The route stage then needed three changes, each judged on the
routed copy's extraction:

.. table::

   ========== ============================================ ==============================
   Attempt    What happened                                Change that followed
   ========== ============================================ ==============================
   1          round 1 of the routed repair (143 delay       the round's antenna repair
              cells) left congestion, ``repair_antennas``   allows congestion (c95407d)
              put a jumper on one net, and the router
              refused its guides (DRT-0352)
   2          three rounds ended at setup +0.065 ns on the  runs of buffers in series
              processor's abort path, through 16 buffers    come out before global
              in series (1.93 ns) that the tree stage's     routing (a66cf19);
              setup repair had left, and a nand3_1 that     ``remove_buffers`` inside the
              drove a 400 um wire alone (1.17 ns)           router's session crashed it
   3          the series runs were gone, but the nand3_1    drivers of slow transitions
              still read 1.30 ns and 1.54 ns of slew:       on setup paths are sized up
              -0.071 ns before the rounds, -0.112 ns        or buffered (b7b716c)
              after round 1, run stopped
   4          setup +0.566 ns, hold +0.071 ns after three   none
              rounds, 0 router markers
   ========== ============================================ ==============================

In the fourth attempt the global route stage (a66cf19) took out two runs of
21 and 16 buffers in series (2.57 ns and 1.78 ns on the placement estimate)
and ended with 0 overflows (Metal2 26.4%, Metal3 22.5% of capacity).
Detailed routing left 0 markers. The routed copy read setup -0.062 ns, hold
-0.050 ns and 31 slew misses at core pins before repair. Round 1 sized up
or buffered 16 drivers of slew misses and 5 drivers of slow transitions on
setup paths (``sg13g2_buf_8`` beside the nand3_1 and three o21ai_1 with no
larger size) and put 139 delay cells before hold endpoints (setup +0.566
ns, hold +0.017 ns); rounds 2 and 3 added 5 and 2 (hold +0.069 and +0.071
ns). The route stage and the final report took 38 minutes at twelve
threads, and ``make signoff RECORD=--record`` followed on the same build at
0dc41b3.

3. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS tohp: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed, among them lock, bench, coverage (lines 98.8%,
branches 96.2%), mutants (30 of 30, and 19 of 20 in control logic), faults,
crossings, equiv, gatesim, slack and electrical in every mode and corner,
clocks, power, IR drop, routing, DRC (2,560 s) and LVS, and the goals.
Slack at each corner, the worst of the three modes (``shift`` alone at the
slow corner: +1.726 ns):

.. table::

   ================ ============ ============
   Corner           Setup        Hold
   ================ ============ ============
   slow_1p08V_125C  +0.566 ns    +0.228 ns
   typ_1p20V_25C    +2.973 ns    +0.127 ns
   fast_1p32V_m40C  +4.222 ns    +0.043 ns
   ================ ============ ============

The worst setup path at the slow corner runs from ``dmem0``'s read data to
its BIST capture register (+0.566 ns). The worst hold is the ``drop_spe``
output port at the fast corner (+0.043 ns), which the routed repair does
not time, and the worst inside the core is +0.071 ns.

4. Own scripts
==============

.. code-block:: text

   PASS   utilization      UTILIZATION PASS 52.2% core 1,706.88 x 1,708.56 um die 2,437 x 2,760 um
   PASS   spare_coverage   SPARES PASS 49 groups, 1.43% of the other cells' area, farthest cell 172.8 um
   PASS   signal_layers    SIGNAL-LAYERS PASS 38509 routed signal and clock nets within Metal1 to Metal5, 55 port pins on the pads
   PASS   pad_order        PAD-ORDER PASS 75 pads in the listed order
   OPEN   area_limits      AREA FAIL: repair and hold 84027 um2 over 40000
   PASS   scan_shift       SCAN PASS
   PASS   four_state       FOUR-STATE PASS
   PASS   bist_netlist     BIST PASS add_clk random phase, add_clk stopped
   PASS   standby_power    STANDBY PASS ratio 14.4%, limit 15%
   PASS   long_runs        LONG-RUNS PASS
   FAIL   antenna_strict   ANTENNA-STRICT FAIL: 8 nets over the ratio, 3 beyond the tolerance of 1.1 (0 pad nets, 116 markers, 0 without a net), worst net16792 265.5
   PASS   cell_power       CELL-POWER PASS: 17.755 mW, at most 22.0 mW
   OPEN   clock_latency    CLOCK-LATENCY FAIL: maximum latency over its bound
   PASS   fill_timing      FILL TIMING PASS: worst setup +0.466 ns, worst hold +0.041 ns on sign-off's SPEF and with the drawn fill, 0 hold endpoints under +20 ps

The strict antenna deck failed, so ``make signoff`` ended with exit status
2 (55 minutes). Its three nets beyond the tolerance are SRAM inputs with
long Metal2 runs:

.. code-block:: text

   net16792  Metal2  265.5  u_core.u_cpu.rf1.u_macro/A_ADDR[7]        driver place16793/X  beyond
   net15570  Metal2  247.5  u_core.u_cpu.imem0.u_macro/A_BIST_ADDR[5] driver place15571/X  beyond
   net15560  Metal2  246.0  u_core.u_cpu.imem0.u_macro/A_BIST_ADDR[6] driver place15561/X  beyond

The flow's antenna check and sign-off's antenna check both pass on the same
database. The cause was not analysed, and the row ``antenna_strict`` was
added to ``signoff/pending`` after the run, so a new run reads it as open.
The rows of repair and hold area and of register latency stand as before,
with this run's figures.

5. Figures beside release 2.2
=============================

.. table::

   ================================== =================== ===================
   Figure                             ``route-19`` (2.2)  ``route-20`` (2.3)
   ================================== =================== ===================
   setup, slow corner                 +0.802 ns           +0.566 ns
   hold, worst mode and corner        +0.070 ns           +0.043 ns
   hold with the drawn fill           +0.066 ns           +0.041 ns
   cell area                          815,963 um2         818,639 um2
   clock tree buffers and gates       42,335 um2          42,266 um2
   repair + hold buffers              82,190 um2          84,027 um2
   utilization                        52.1%               52.2%
   clock network power                4.90 mW             4.95 mW
   standard-cell power                17.69 mW            17.76 mW
   chip power                         60.79 mW            60.86 mW
   IR drop VDD / VSS                  0.224% / 0.156%     0.219% / 0.165%
   standby ratio                      13.8%               14.4%
   register latency max, core/rx/add  3.238 / 3.017 /     2.941 / 3.025 /
                                      3.267 ns            3.378 ns
   strict antenna deck, worst         206.3               265.5 (fails)
   wire length                        3.56 m              3.56 m
   ================================== =================== ===================

The final database has sha256 95887be2... (``runs/release-2.3-database.sha256``).
No clean-clone rebuild was run for this release.

``route-21`` (``route-21.rst``) took the cause of the strict antenna
deck's failure apart, placed diodes at SRAM inputs from a net span of 150
um and is the database that release 2.3 signs off.
