.. ----------------------------------------------------------------------------
.. route-23.rst : release 2.4, receive gates at their trunk's start
.. ----------------------------------------------------------------------------

==============================================
Run route-23: Release 2.4
==============================================

1. Setup
========

Run ``route-22`` built release 2.4's RTL (3888c8b, the transmit copy at the
end of a core reset) and gave SIGNOFF PASS, but its standby ratio read
15.5% against 15%. Its tree stage had moved both receive gates back to
their loads on gating checks read over enable wires that no repair had
seen, so their repeater chains ran in standby (``route-22.rst``, section
4). The tree stage now runs ``repair_design`` before it reads those checks
(9303cba). Nothing else changed in the flow or the RTL.

2. Flow
=======

One flow from an empty build folder in a clean checkout of 9303cba (``make
flow-final``, twelve threads, 42 minutes). Synthesis and placement are
``route-22``'s, since their inputs are unchanged.

.. code-block:: text

   clock tree: 0 gates back at their loads                            (route-22: 2)
   series buffers: 0 removed
   macro_diodes: 404 diodes at SRAM inputs on nets over 150 um
   global route: 0 overflow, Metal2 26.0%, Metal3 22.8% of capacity
   eco: before setup 0.783 hold 0.008, 38 electrical misses at core pins
   eco: round 1, 18 drivers sized up or buffered, 121 delay cells for hold
   eco: round1 setup 0.781 hold 0.061, 0 electrical misses at core pins
   eco: round 2, 8 delay cells for hold
   eco: round2 setup 0.781 hold 0.070, 0 electrical misses at core pins
   eco: round 3 not needed
   eco: 0 router markers

Tree stage: 232 gates, 19 at their trunk's start and none back at its
loads, 6, 4 and 1 taps on ``core_clk``, ``rx_clk`` and ``add_clk``, 48
levels in front of line port leaves. The repair before the gating checks
buffered 38 nets (47 buffers) and resized 19 cells.

3. Sign-off
===========

``make signoff RECORD=--record`` on the same build in the same checkout
(51 minutes, exit status 0):

.. code-block:: text

   SIGNOFF PASS tohp: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed, among them lock, bench, coverage (lines 98.8%,
branches 96.2%), mutants (30 of 30, and 19 of 20 in control logic), faults,
crossings, equiv, gatesim, slack and electrical in every mode and corner,
clocks, power, IR drop, routing, DRC (2,316 s) and LVS, and the goals.
Slack at each corner, the worst of the three modes (``shift`` alone at the
slow corner: +1.733 ns):

.. table::

   ================ ============ ============
   Corner           Setup        Hold
   ================ ============ ============
   slow_1p08V_125C  +0.781 ns    +0.219 ns
   typ_1p20V_25C    +3.040 ns    +0.126 ns
   fast_1p32V_m40C  +4.254 ns    +0.070 ns
   ================ ============ ============

The worst setup path at the slow corner runs from ``imem1``'s read data to
its BIST capture register (+0.781 ns), and the worst hold is a scan path
between two scheduler entries at the fast corner (+0.070 ns).

4. Own scripts
==============

.. code-block:: text

   PASS   utilization      UTILIZATION PASS 52.2% core 1,706.88 x 1,708.56 um die 2,437 x 2,760 um
   PASS   spare_coverage   SPARES PASS 49 groups, 1.43% of the other cells' area, farthest cell 178.9 um
   PASS   signal_layers    SIGNAL-LAYERS PASS 38493 routed signal and clock nets within Metal1 to Metal5, 55 port pins on the pads
   PASS   pad_order        PAD-ORDER PASS 75 pads in the listed order
   OPEN   area_limits      AREA FAIL: repair and hold 82507 um2 over 40000
   PASS   scan_shift       SCAN PASS
   PASS   four_state       FOUR-STATE PASS
   PASS   bist_netlist     BIST PASS add_clk random phase, add_clk stopped
   PASS   standby_power    STANDBY PASS ratio 14.2%, limit 15%
   PASS   long_runs        LONG-RUNS PASS
   PASS   antenna_strict   ANTENNA-STRICT PASS 30 markers on 3 nets over the kit's ratio, all within the tolerance of 1.1 (0 pad nets), worst net16926 206.5, deck 1211 s
   PASS   cell_power       CELL-POWER PASS: 17.816 mW, at most 22.0 mW
   OPEN   clock_latency    CLOCK-LATENCY FAIL: maximum latency over its bound
   PASS   fill_timing      FILL TIMING PASS: worst setup +0.641 ns, worst hold +0.066 ns on sign-off's SPEF and with the drawn fill, 0 hold endpoints under +20 ps

Standby: standard cells 2.564 mW against 18.084 mW at full load (the
script's own figures); ``route-22`` read 2.822 against 18.234. Register
latency at the slow corner (``func``): core_clk 3.079 ns at most (mean
2.445), rx_clk 2.984 (2.621), add_clk 3.229 (2.769), against 2.690, 2.306
and 2.206 ns. Repair buffers 64,789 um2 and hold buffers 17,718 um2
against 40,000 together; clock tree 43,183 um2. Both stay open in
``signoff/pending``.

5. Figures beside route-21 and route-22
=======================================

.. table::

   ================================== =================== =================== ===================
   Figure                             ``route-21``        ``route-22``        ``route-23``
   ================================== =================== =================== ===================
   setup, slow corner                 +0.590 ns           +0.756 ns           +0.781 ns
   hold, worst mode and corner        +0.040 ns           +0.070 ns           +0.070 ns
   hold with the drawn fill           +0.040 ns           +0.058 ns           +0.066 ns
   cell area                          819,456 um2         819,067 um2         819,142 um2
   repair + hold buffers              83,927 um2          82,467 um2          82,507 um2
   utilization                        52.2%               52.2%               52.2%
   clock network power                4.93 mW             5.18 mW             5.04 mW
   standard-cell power                17.72 mW            17.97 mW            17.82 mW
   chip power                         60.82 mW            61.07 mW            60.92 mW
   IR drop VDD                        0.218%              0.234%              0.233%
   standby ratio                      14.4%               15.5%               14.2%
   register latency max, core/rx/add  2.951 / 2.977 /     3.039 / 3.047 /     3.079 / 2.984 /
                                      3.402 ns            3.221 ns            3.229 ns
   strict antenna deck, worst         0 markers           200.7               206.5
   wire length                        3.56 m              3.57 m              3.57 m
   ================================== =================== =================== ===================

The final database has sha256 e4a5b980... (``runs/release-2.4-database.sha256``).

6. Release run and views
========================

``signoff run signoff/tohp.toml --release -j 6`` on the same build (31
minutes 48 seconds):

.. code-block:: text

   SIGNOFF PASS tohp: 31 passed; not applicable: frozen, rebuilt, levels

A release counts the design's own bench alone for mutants: 29 of 30 and 18
of 20, with survivors 13, 90 and 97 as in ``route-21``'s release run (the
extra run ``frame_loss`` catches 13 and 97). ``make handoff`` then wrote
and read back its 14 views (HANDOFF PASS, 105 s).
