.. ----------------------------------------------------------------------------
.. route-24.rst : release 2.5, core ring rails 5.0 um apart
.. ----------------------------------------------------------------------------

==============================================
Run route-24: Release 2.5
==============================================

1. Setup
========

Release 2.4 (``route-23``) drew the core ring's rails 3.0 um apart. On the
ring's top and bottom sides both rails are 10 um TopMetal2 lines that run
side by side over the core's width, which breaks the kit's rule TM2.bR:
5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of
more than 50 um. Sign-off's drc passed that GDS. The project's own check
``tests/top_metal_space.sh`` (0bef6ae) measures the rule on the GDS; on the
TopMetal2 of the power grid of release 2.4's floorplan it gives two
markers, at (1218.24, 508.92) and (1218.24, 2250.48), each 1,744.88 by
3.00 um.

The ring's rails are now 5.0 um apart (d7cebb3, ``flow/floorplan/pdn.tcl``):
the inner rails stay 5.0 um outside the core, and the outer rails move 2.0
um outwards on all four sides. Nothing else changed in the flow or the RTL.

2. Flow
=======

One flow from an empty build folder in a clean checkout of d7cebb3 (``make
flow-final``, twelve threads, 63 minutes, of which detailed routing 34).
The routed layout differs from ``route-23``'s: the repair after routing
starts from setup +0.759 ns and hold -0.015 ns, where ``route-23``'s
started from +0.783 and +0.008 ns. Where the two first part was not read.

.. code-block:: text

   clock tree: 0 gates back at their loads                            (route-23: 0)
   clock_gates: 232 gates, 19 of them at their trunk's start
   series buffers: 0 removed
   macro_diodes: 404 diodes at SRAM inputs on nets over 150 um
   global route: 0 overflow, Metal2 26.0%, Metal3 22.8% of capacity
   eco: before setup 0.759 hold -0.015, 31 electrical misses at core pins
   eco: round 1, 16 drivers sized up or buffered, 113 delay cells for hold
   eco: round1 setup 0.758 hold 0.065, 0 electrical misses at core pins
   eco: round 2, 4 delay cells for hold
   eco: round2 setup 0.758 hold 0.069, 0 electrical misses at core pins
   eco: round 3, 1 delay cell for hold
   eco: round3 setup 0.758 hold 0.070, 0 electrical misses at core pins
   eco: 0 router markers

3. Sign-off
===========

``make signoff RECORD=--record`` on the same build in the same worktree,
checked out at 50c3e32, which adds the top metal space check to the own
scripts and changes no file that the flow reads (76 minutes, exit status 0):

.. code-block:: text

   SIGNOFF PASS tohp: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed, among them lock, bench, coverage (lines 98.8%,
branches 96.2%), mutants (30 of 30, and 19 of 20 in control logic), faults,
crossings, equiv, gatesim, slack and electrical in every mode and corner,
clocks, power, IR drop, routing, DRC (3,402 s, 0 markers) and LVS (2,737
s), and the goals. Slack at each corner, the worst of the three modes
(``shift`` alone at the slow corner: +1.708 ns):

.. table::

   ================ ============ ============
   Corner           Setup        Hold
   ================ ============ ============
   slow_1p08V_125C  +0.758 ns    +0.196 ns
   typ_1p20V_25C    +3.039 ns    +0.118 ns
   fast_1p32V_m40C  +4.254 ns    +0.070 ns
   ================ ============ ============

The worst setup path at the slow corner runs from ``imem1``'s read data to
its BIST capture register (+0.758 ns), and the worst hold path runs between
two transmit add registers at the fast corner (+0.070 ns).

4. Own scripts
==============

.. code-block:: text

   PASS   utilization      UTILIZATION PASS 52.2% core 1,706.88 x 1,708.56 um die 2,437 x 2,760 um
   PASS   spare_coverage   SPARES PASS 49 groups, 1.43% of the other cells' area, farthest cell 178.9 um
   PASS   signal_layers    SIGNAL-LAYERS PASS 38488 routed signal and clock nets within Metal1 to Metal5, 55 port pins on the pads
   PASS   pad_order        PAD-ORDER PASS 75 pads in the listed order
   OPEN   area_limits      AREA FAIL: repair and hold 82368 um2 over 40000
   PASS   scan_shift       SCAN PASS
   PASS   four_state       FOUR-STATE PASS
   PASS   bist_netlist     BIST PASS add_clk random phase, add_clk stopped
   PASS   standby_power    STANDBY PASS ratio 14.2%, limit 15%
   PASS   long_runs        LONG-RUNS PASS
   PASS   antenna_strict   ANTENNA-STRICT PASS 8 markers on 1 nets over the kit's ratio, all within the tolerance of 1.1 (0 pad nets), worst u_core.u_sched.read_select\[115\] 200.1, deck 1703 s
   PASS   top_metal_space  TOP-METAL-SPACE PASS: no marker of TM2.bR
   PASS   cell_power       CELL-POWER PASS: 17.812 mW, at most 22.0 mW
   OPEN   clock_latency    CLOCK-LATENCY FAIL: maximum latency over its bound
   PASS   fill_timing      FILL TIMING PASS: worst setup +0.657 ns, worst hold +0.068 ns on sign-off's SPEF and with the drawn fill, 0 hold endpoints under +20 ps

The top metal space check read 322 TopMetal2 polygons of the GDS with seal
ring and fill, 0 edge pairs (12 s). Standby: standard cells 2.562 mW
against 18.080 mW at full load (the script's own figures). Register
latency at the slow corner (``func``): core_clk 2.953 ns at most (mean
2.441), rx_clk 2.975 (2.628), add_clk 3.239 (2.784), against 2.690, 2.306
and 2.206 ns. Repair buffers 64,830 um2 and hold buffers 17,538 um2
against 40,000 together; clock tree 43,183 um2. Both stay open in
``signoff/pending``.

5. Figures beside route-23
==========================

.. table::

   ================================== =================== ===================
   Figure                             ``route-23``        ``route-24``
   ================================== =================== ===================
   core ring rail space               3.0 um              5.0 um
   TM2.bR markers (own check)         2 (floorplan grid)  0 (final GDS)
   setup, slow corner                 +0.781 ns           +0.758 ns
   hold, worst mode and corner        +0.070 ns           +0.070 ns
   hold with the drawn fill           +0.066 ns           +0.068 ns
   cell area                          819,142 um2         819,236 um2
   repair + hold buffers              82,507 um2          82,368 um2
   utilization                        52.2%               52.2%
   clock network power                5.04 mW             5.04 mW
   standard-cell power                17.82 mW            17.81 mW
   chip power                         60.92 mW            60.91 mW
   IR drop VDD / VSS                  0.233% / 0.159%     0.231% / 0.159%
   standby ratio                      14.2%               14.2%
   register latency max, core/rx/add  3.079 / 2.984 /     2.953 / 2.975 /
                                      3.229 ns            3.239 ns
   strict antenna deck, worst         206.5 (3 nets)      200.1 (1 net)
   wire length                        3.57 m              3.57 m
   ================================== =================== ===================

``route-23``'s TM2.bR count is the own check's on the TopMetal2 of the power
grid of release 2.4's floorplan (synthesis of d7cebb3, which is release
2.4's, floorplan at 16bc598), not on its final GDS, which this session did
not rebuild. The final database has sha256 cc9d0a77...
(``runs/release-2.5-database.sha256``).

6. Release run and views
========================

``signoff run signoff/tohp.toml --release -j 6`` on the same build (45
minutes 51 seconds, of which mutants 2,681 s):

.. code-block:: text

   SIGNOFF PASS tohp: 31 passed; not applicable: frozen, rebuilt, levels

A release counts the design's own bench alone for mutants: 29 of 30 and 18
of 20, with survivors 13, 90 and 97 as in ``route-23``'s release run (the
extra run ``frame_loss`` catches 13 and 97). ``make handoff`` then wrote
and read back its 14 views (HANDOFF PASS, 160 s).
