.. ----------------------------------------------------------------------------
.. route-14.rst : release 2.0
.. ----------------------------------------------------------------------------

============================
Run route-14: Release 2.0
============================

1. Setup
========

``make signoff RECORD=--record`` at twelve threads, in the clone of
``route-13`` (a clean clone of f6c36ee under ``/var/cache``). Synthesis,
floorplan and placement are ``route-13``'s, run from that clean clone with
scripts equal to those of every later commit (no file that those stages
read changed after f6c36ee). The clone was brought to d1a01f8 and every
stage from the tree on ran again from the placed database: the tree and
global route with the scripts of d1a01f8, the routed repair with those of
5f702d7 (the clone was brought to it while the router ran, before the
repair was sourced; its only change is to the repair). Sign-off and the own
scripts ran at b1d567b, whose changes after 5f702d7 are the pending list
and the run table. The lock item reads not applicable there, since the
clone has no locked copy beside it; the working checkout's ``signoff
lock`` is in section 6.

2. Flow
=======

Placement (``route-13``'s): 832 tie cells became 194 shared ones, no tie
net longer than the 100 um group span; the 49 spare groups took 1.63% of
the placed cell area.

Tree stage: 232 gates, 20 at their trunk's start; core, receive and add
clocks behind 6, 4 and 2 taps; 66 tree cells and gates whose loads' centre
lay on an SRAM placed at their nearest load; 53 buffer levels in front of
line port register leaves; setup +0.062 ns and hold +0.047 ns after the
stage's repair. A probe of every clock net's driver-to-sink routes against
the SRAMs and the channels between them found no register or SRAM leaf
that only a wire round an SRAM joins (``route-13``'s tree: three).

Global route: 0 overflows (14.2% of the capacity used), 249 SRAM inputs
with a diode.

Routing: the router ended with 0 markers. The routed repair, on the copy's
extraction:

.. table::

   ============ ============== =========== ==================================
   Step         Setup, slow    Hold        Change
   ============ ============== =========== ==================================
   before       +0.591 ns      -0.083 ns   29 electrical misses at core pins
   round 1      +0.596 ns      +0.029 ns   16 drivers sized up, 50 delay
                                           cells; 0 electrical misses
   ============ ============== =========== ==================================

No second round was needed (target 25 ps), and the router ended with 0
markers.

3. Own scripts
==============

``tests/own_checks.sh`` beside sign-off (layout set) and after it (sign-off
set):

.. table::

   ================ ======= ====================================================
   Check            Result  Figure
   ================ ======= ====================================================
   utilization      PASS    53.0% (51 to 53%)
   spare_coverage   PASS    49 groups, 1.47% of the other cells' area,
                            farthest cell 169.7 um
   signal_layers    PASS    37,001 routed signal and clock nets within Metal1
                            to Metal5
   pad_order        PASS    75 pads in release 1.3's order
   area_limits      open    clock tree 44,879 um2 (at most 50,000); repair
                            61,387 + hold 16,607 = 77,994 um2 (at most 40,000)
   scan_shift       PASS    eight chains flushed and captured
   four_state       PASS
   bist_netlist     PASS    ``add_clk`` at a random phase and stopped
   standby_power    open    2.684 against 17.461 mW, 15.4% (under 15%)
   long_runs        PASS
   antenna_strict   PASS    1 net over the kit's ratio, worst 203.0 (at most
                            220), deck 1,330 s
   cell_power       PASS    clock 4.264 + sequential 7.704 + combinational
                            2.240 = 14.208 mW (at most 22.0)
   clock_latency    open    maxima 3.696, 3.079, 3.279 ns (core, rx, add)
                            against 2.690, 2.306, 2.206; means 2.407, 2.643,
                            2.821 ns
   fill_timing      PASS    with the drawn fill at 0.2 um: hold +0.035 ns (fast),
                            setup +0.178 ns (slow, sign-off +0.596); 0 hold
                            endpoints under +20 ps
   ================ ======= ====================================================

The pending list of the run still had ``antenna_strict`` and
``fill_timing`` (``route-10``'s rows), so the own scripts' summary marked
those two checks stale and ``make signoff`` ended with exit status 1; both
rows left the list afterwards, since the checks pass. The summary also
printed 'no verdict line' for ``fill_timing``, whose verdict has a space in
its name; the summary's pattern now takes it.

Cell area by class on ``6_final`` (um2): flops 496,013, logic 164,134,
repair 61,387, clock tree 44,879, hold 16,607, spares 11,558, antenna
diodes 2,814, ties 1,408, scan 501; 799,301 in all (37,936 cells).

4. Sign-off
===========

``signoff run signoff/tohp.toml -j 8 --record`` on the final database:

.. code-block:: text

   SIGNOFF PASS tohp: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Passed: design, size, structure, placement, antenna, crossings, bench,
grid, equiv, parasitics, electrical (0 pins over in every mode and corner),
corners, slack (60 of 60), macros, constrained, clocks (27 of 27: register
clock slew 107.5 ps at typical, port register skew 0.305 ns at most),
exceptions, sdc, coverage, power, routing (0 violations, 0 opens of 37,152
signal nets), LVS (156,658 instances, 37,891 nets), IR drop, gatesim (24
of 24), rtl, mutants (30 of 30; control 19 of 20, survivor 90), DRC (0
markers, 863 rules with density, 2,507 s), goals (9 of 9) and faults (3
of 3). The run wrote its 17 figures to ``runs/signoff.csv``.

.. table::

   ==================== ============ ============ ============ ===========
   Mode                 Corner       Setup WNS    Hold WNS     Source
   ==================== ============ ============ ============ ===========
   func, bist           slow         +0.596 ns    +0.203 ns    sign-off
   func, bist           typical      +3.193 ns    +0.111 ns    sign-off
   func, bist           fast         +4.345 ns    +0.029 ns    sign-off
   shift                slow         +1.700 ns    +0.203 ns    sign-off
   shift                typical      +4.343 ns    +0.111 ns    sign-off
   shift                fast         +5.693 ns    +0.029 ns    sign-off
   ==================== ============ ============ ============ ===========

The worst setup path is ``u_test_ctrl.bist_active`` to the processor's
clock gate enable; the worst hold path runs from the host port's
``host_wdata[16]`` to scheduler entry 111.

.. table::

   ============================== ============ ============ ============
   Figure                         ``route-09`` ``route-12`` ``route-14``
   ============================== ============ ============ ============
   clock network power            10.480 mW    4.362 mW     4.264 mW
   sequential power               14.074 mW    7.709 mW     7.704 mW
   combinational power            1.343 mW     2.244 mW     2.240 mW
   standard-cell power            25.897 mW    14.315 mW    14.208 mW
   chip power, full load          65.8 mW      not recorded 54.07 mW
   setup, slow corner             +0.752 ns    +0.620 ns    +0.596 ns
   hold, worst mode and corner    +0.001 ns    +0.025 ns    +0.029 ns
   cell area                      831,313 um2  801,636 um2  799,301 um2
   IR drop VDD                    0.330%       not recorded 0.212%
   ============================== ============ ============ ============

5. Release run and views
========================

``signoff run signoff/tohp.toml --release -j 6`` in the same clone, with
the record that section 4 wrote, in its own output folder (38 minutes, the
layout checks beside the own scripts of the sign-off set):

.. code-block:: text

   SIGNOFF PASS tohp: 30 passed; not applicable: lock, frozen, rebuilt, levels

The record check compared 19 figures, all within 2%; DRC ran the kit's
deck without its extra rules, as the release run does at over 10,000
cells (1,359 s). ``make handoff`` wrote 14 files (GDS, LEF, Liberty and
SPEF at the slow, typical and fast corners, the netlists, an SDC for each
mode) and read each back: ``HANDOFF PASS`` and ``READ-BACK PASS`` after
120 s, reading setup +0.596 ns and hold +0.203 ns at the slow corner and
setup +3.193 ns and hold +0.111 ns at the typical corner in ``func``, as
sign-off did. The final database has sha256 9909816b...
(``release-2.0-database.sha256``).

``signoff lock`` on the working checkout of 5f40b4b: LOCK PASS, 0 of 107
locked files missing or changed. ``.ci/run`` passed on a clean clone of
5f40b4b (12 minutes).

6. Missed targets
=================

- Standard-cell area, 799,301 um2 against 770,000: attempts were the
  planned tree (``route-10``, 792,457 um2, the best), the corrected
  placement estimate (``place-07``) and shared tie cells (``route-13``,
  796,110 um2). Flops are 496,013 um2 of it. Against ``route-13`` this run
  has 1,513 um2 more of tree (leaves split at SRAMs) and 1,388 um2 more of
  hold. The goal left ``signoff/tohp.toml`` after the third attempt.
- Repair and hold buffers, 77,994 um2 against 40,000: the fanout limit of
  8 alone needs about 29,600 um2 (``place-07``); the rest is setup repair
  on long nets and hold at SRAM inputs.
- Standby, 15.4% against 15%: the RTL's slot gates (``rtl-01``), gates at
  their trunk's start and hand-built tap trees (``route-12``, 15.8%) and
  trunk nodes sized from their load (this run). What runs in standby is
  on free-running clocks (``route-13.rst``, section 5; the core tap trees
  and trunk about 0.9 mW, the defect synchronizers 0.28 mW).
- Register latency, 3.696 / 3.079 / 3.279 ns against 2.690 / 2.306 /
  2.206: the six latest core registers (over 3.2 ns) are scheduler entry
  registers whose trees reach round rf1; the core mean is 2.407 ns. The
  tree was built for power and slew, and no change aimed at latency alone.
