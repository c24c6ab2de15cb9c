.. ----------------------------------------------------------------------------
.. route-12.rst : release 2.0 candidate from a clean checkout
.. ----------------------------------------------------------------------------

==========================================================
Run route-12: Release 2.0 Candidate from a Clean Checkout
==========================================================

1. Setup
========

``make signoff RECORD=--record`` in a clean clone under ``/var/cache``, at
twelve threads. The clone was made at f5aea8c and stopped twice and
resumed in place: once during global placement (its make was killed by a
stray command of the session; the placement was run again from its start),
and twice at global routing, which ended with congestion (81, then 16
overflows) and was run again after ``flow/route/layers.tcl`` gave capacity
back (commits 5871e19 and 5e8994a). Before the tree stage the clone was
brought to 84538e5 (clock leaves and SRAMs), so every stage from the tree
on ran the scripts of 5e8994a, and synthesis, floorplan and placement ran
scripts equal to 5e8994a's. Sign-off and the own scripts ran with the
clone's files of 5e8994a, so its ``signoff/pending`` is ``route-10``'s and
its area check does not yet count the routed repair's delay cells (474 um2
left unclassified; the figures below add them, as commit 4a2c3ac does).

2. Flow
=======

Placement: 832 tie cells became 172 shared ones, the 50 spare groups took
1.67% of the placed cell area, and every chain starts and ends on a gated
flop (chain 7 on ``u_tx_config.cfg_enable[0]``). Tree stage: 19 gates at
their trunk's start, the receive capture gate moved back (gating check
-3.25 ns there), 44 levels in front of line port register leaves, setup
+0.052 ns and hold +0.047 ns after the stage's repair. The tree-stage
standby estimate read 2.599 mW against 17.278 mW at full load (15.0%).

Global route: 0 overflows at the third setting (section 1), 971 SRAM
inputs with a diode, 800,060 um2 of cells after repair (repair 61,942,
hold 14,989, clock 43,067, diodes 6,358, ties 1,248).

The 971 diodes come from a fault of the tie sharing found in this run:
``flow/place/ties.tcl`` placed an SRAM's tied pins at the SRAM's origin, so
one tie served up to eight pins along a 700 um SRAM edge, and those nets
passed the diode step's 300 um. Commit 6d03c0a groups pins by their own
position (881 ties became 369 on ``route-11``'s placement, no tie net over
150 um); it is not in this run.

Routing: the router ended with 0 markers; two antenna rounds. The routed
repair round, on the copy's extraction:

.. table::

   ============ ============== =========== ==================================
   Step         Setup, slow    Hold        Change
   ============ ============== =========== ==================================
   before       -0.003 ns      -0.053 ns   28 hold endpoints, 96 slew misses
   round 1      +0.620 ns      +0.021 ns   28 delay cells, 23 drivers sized
   round 2      +0.620 ns      +0.016 ns   none listed under 20 ps
   round 3      +0.620 ns      +0.025 ns   1 delay cell
   ============ ============== =========== ==================================

The rerouting of round 2 took 5 ps off an endpoint that round 1 had left at
+21 ps. The 49 slew misses left after round 1 are SRAM inputs on shared
tie nets (section 2), whose tie cells have no larger size.

3. Own scripts
==============

.. table::

   ================ ======= ====================================================
   Check            Result  Figure
   ================ ======= ====================================================
   utilization      FAIL    53.0% (51 to 53%), with 6,603 um2 of diodes
   spare_coverage   FAIL    82 tie cells over 8 loads: the diodes of section 2
   signal_layers    PASS
   pad_order        PASS    75 pads in release 1.3's order
   area_limits      open    clock tree 43,097 um2 (at most 50,000); repair
                            62,230 + hold 15,985 = 78,215 um2 (at most 40,000)
   scan_shift       PASS    eight chains flushed and captured
   four_state       PASS
   bist_netlist     PASS    ``add_clk`` at a random phase and stopped
   standby_power    open    2.772 mW against 17.540 mW, 15.8% (under 15%)
   long_runs        PASS
   ================ ======= ====================================================

Cell area by class on ``6_final`` (um2): flops 496,019, logic 164,160,
repair 62,230, clock tree 43,097, hold 15,985, spares 11,794, antenna
diodes 6,603, ties 1,248, scan 501; 801,636 in all.

4. Sign-off
===========

``signoff run signoff/tohp.toml -j 8 --record`` on the final database.
Passed: design, size, structure, antenna, placement, bench, parasitics,
corners, crossings, coverage, power, constrained, exceptions, sdc, grid,
routing, macros, LVS (26 of 26), IR drop, gatesim (24 of 24), equiv, rtl
and mutants. Slack passed in every mode and corner; its check failed only
because ``route-10``'s pending row ``tohp:slack`` was stale. Clocks passed
port register skew in every mode (``route-10``: 0.533 ns on ``add_clk``,
1.654 ns in shift) and missed register clock slew:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 323.69 ps (at most 150),
        u_core.u_sched.g_entry[63].u_entry.data_out[4]$_DFF_PN0_/CLK; 7 of 7810 pins over
   fail slew/func/fast_1p32V_m40C (electrical): 49 pins over; worst
        u_core.u_cpu.rf1.u_macro/B_BIST_BM[31] 0.7951 ns (at most 0.38)

The electrical misses are the SRAM inputs on shared tie nets (section 2).
DRC passed (3 of 3, 4,416 s), faults passed. The verdict:

.. code-block:: text

   SIGNOFF FAIL tohp (not signed off): 25 passed; failed: slack, electrical,
   goals, record; open: clocks; not applicable: lock, frozen, rebuilt, levels

Slack, the hold goal and record failed only on ``route-10``'s pending rows
(``tohp:slack``, ``tohp:goals:hold_slack_ns``, ``tohp:record``), under
which nothing failed; goals also missed ``cell_area_um2`` (801,636 against
770,000). The run wrote its 17 figures to the clone's ``runs/signoff.csv``;
they are not committed, since the run did not pass.

.. table::

   ============================== ============ ============ ============
   Figure                         ``route-09`` ``route-10`` ``route-12``
   ============================== ============ ============ ============
   clock network power            10.480 mW    4.487 mW     4.362 mW
   sequential power               14.074 mW    7.713 mW     7.709 mW
   combinational power            1.343 mW     2.186 mW     2.244 mW
   standard-cell power            25.897 mW    14.385 mW    14.315 mW
   setup, slow corner             +0.752 ns    +0.487 ns    +0.620 ns
   hold, worst mode and corner    +0.001 ns    -0.033 ns    +0.025 ns
   cell area                      831,313 um2  792,457 um2  801,636 um2
   ============================== ============ ============ ============

The own scripts that read sign-off's output (standard-cell power, register
latency, fill timing) and the strict antenna deck had not ended when this
record was written.

5. Causes and next steps
========================

- The tie fault (section 2) is fixed in 6d03c0a; with it the SRAM input
  diodes fall to about 250, which also takes back utilization (about
  52.7%), the spare check and about 4,600 um2 of cell area.
- Register clock slew: six of the seven pins are scheduler entry registers
  whose leaves sit near the corners of rf1 and dmem0; the next step places
  no tree node on an SRAM (a node there is moved to the SRAM's edge) and
  measures leaf wires against the SRAMs at the corners too.
- Hold: the round now targets 25 ps (5241852), for the drawn fill.
- Standby: 15.8% routed against 15.0% at the tree stage; the remaining
  standby draw is the core trunk and tap trees (about 0.9 mW), the defect
  synchronisers (0.28 mW) and the flywheel counter and monitors.
