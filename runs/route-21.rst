.. ----------------------------------------------------------------------------
.. route-21.rst : release 2.3, diodes at SRAM inputs from 150 um
.. ----------------------------------------------------------------------------

==============================================
Run route-21: Release 2.3
==============================================

1. Setup
========

Run ``route-20`` built release 2.3's RTL (f763979) and gave SIGNOFF PASS,
but the strict antenna deck (``tests/antenna_strict.sh``) failed on three
SRAM input nets beyond its tolerance of 1.1:

.. code-block:: text

   net16792  Metal2  265.5  u_core.u_cpu.rf1.u_macro/A_ADDR[7]        span 253 um  no diode
   net15570  Metal2  247.5  u_core.u_cpu.imem0.u_macro/A_BIST_ADDR[5] span 291 um  no diode
   net15560  Metal2  246.0  u_core.u_cpu.imem0.u_macro/A_BIST_ADDR[6] span 245 um  no diode

In the routed database of ``route-20`` each of the three pins ends a Metal2
run of about 180 to 190 um (rf1 A_ADDR[7]: 182 um from the pin, then a
Metal3 jog, 54 um of Metal2 and Metal3 to the driver), and the driver joins
that run only through Metal3 or Metal4, which the strict deck does not count
for Metal2. ``flow/route/macro_diodes.tcl`` put a diode only at SRAM inputs
on nets over 300 um (half-perimeter of the pins); these nets span 253, 291
and 245 um, and the two other SRAM inputs over 200 (rf1 A_DIN[14] 211.9,
imem0 A_BIST_REN 216.6, within the tolerance) are on nets of 207 and 250
um. Read on ``route-20``'s final database, 169 SRAM inputs without a diode
are on nets of 150 to 300 um and 1,471 on shorter ones. Scaled from 265.5
at 182 um, a Metal2 run of about 140 um at such a pin reaches 200, so the
span was lowered to 150 um (9c97dce). A shorter net could still carry such
a run if the router detours; the strict deck, not the span, is the check.
Nothing else changed in the flow.

2. Flow
=======

One flow from an empty build folder at 9c97dce (``make flow-final``, twelve
threads, 42 minutes). Synthesis to the tree stage gave databases equal to
``route-20``'s byte for byte (md5 of ``1_2_yosys.v``, ``2_floorplan.odb``,
``3_place.odb`` and ``4_cts.odb``), so the tree, its counts and its
latency are ``route-20``'s.

.. code-block:: text

   series buffers: 21 buffers in series removed, rebuffer18746 to place11865, 2.567 ns, hold slack 2.372 ns
   series buffers: 16 buffers in series removed, rebuffer18773 to rebuffer18758, 1.784 ns, hold slack 1.325 ns
   macro_diodes: 413 diodes at SRAM inputs on nets over 150 um        (route-20: 221 over 300 um)
   global route: 0 overflow, Metal2 26.4%, Metal3 22.5% of capacity
   eco: before setup 0.140 hold -0.175, 28 electrical misses at core pins
   eco: round 1, 16 drivers sized up or buffered, 1 driver of slow transitions, 156 delay cells for hold
   eco: round1 setup 0.590 hold 0.059, 4 electrical misses at core pins
   eco: round 2, 2 drivers sized up or buffered, 7 delay cells for hold
   eco: round2 setup 0.590 hold 0.070, 0 electrical misses at core pins
   eco: round 3 not needed
   eco: 0 router markers

The antenna rounds of the route stage found 28 and then 2 nets over the
router's ratio and repaired both. Global routing took 5.5 minutes and the
route stage with its repair 24 minutes.

3. Sign-off
===========

``make signoff RECORD=--record`` at a445ab8, which differs from 9c97dce
only in ``signoff/pending`` (the row ``antenna_strict`` taken out) and the
specification, on the same build (52 minutes, exit status 0):

.. code-block:: text

   SIGNOFF PASS tohp: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed, among them lock, bench, coverage (lines 98.8%,
branches 96.2%), mutants (30 of 30, and 19 of 20 in control logic), faults,
crossings, equiv, gatesim, slack and electrical in every mode and corner,
clocks, power, IR drop, routing, DRC (2,436 s) and LVS, and the goals.
Slack at each corner, the worst of the three modes (``shift`` alone at the
slow corner: +1.728 ns):

.. table::

   ================ ============ ============
   Corner           Setup        Hold
   ================ ============ ============
   slow_1p08V_125C  +0.590 ns    +0.219 ns
   typ_1p20V_25C    +2.989 ns    +0.131 ns
   fast_1p32V_m40C  +4.229 ns    +0.040 ns
   ================ ============ ============

The worst setup path at the slow corner runs from ``imem0``'s read data to
its BIST capture register (+0.590 ns). The worst hold is the ``drop_spe``
output port at the fast corner (+0.040 ns), which the routed repair does
not time, and the worst inside the core is +0.070 ns.

4. Own scripts
==============

.. code-block:: text

   PASS   utilization      UTILIZATION PASS 52.2% core 1,706.88 x 1,708.56 um die 2,437 x 2,760 um
   PASS   spare_coverage   SPARES PASS 49 groups, 1.43% of the other cells' area, farthest cell 172.8 um
   PASS   signal_layers    SIGNAL-LAYERS PASS 38507 routed signal and clock nets within Metal1 to Metal5, 55 port pins on the pads
   PASS   pad_order        PAD-ORDER PASS 75 pads in the listed order
   OPEN   area_limits      AREA FAIL: repair and hold 83927 um2 over 40000
   PASS   scan_shift       SCAN PASS
   PASS   four_state       FOUR-STATE PASS
   PASS   bist_netlist     BIST PASS add_clk random phase, add_clk stopped
   PASS   standby_power    STANDBY PASS ratio 14.4%, limit 15%
   PASS   long_runs        LONG-RUNS PASS
   PASS   antenna_strict   ANTENNA-STRICT PASS 0 markers, deck 1167 s
   OWN CHECKS PASS (open rows stand in signoff/pending)
   PASS   cell_power       CELL-POWER PASS: 17.719 mW, at most 22.0 mW
   OPEN   clock_latency    CLOCK-LATENCY FAIL: maximum latency over its bound
   PASS   fill_timing      FILL TIMING PASS: worst setup +0.492 ns, worst hold +0.040 ns on sign-off's SPEF and with the drawn fill, 0 hold endpoints under +20 ps

The strict antenna deck read no marker at all; in ``route-20`` it had 116
markers on eight nets. Register latency at the slow corner (``func``):
core_clk 2.951 ns at most (mean 2.396), rx_clk 2.977 (2.634), add_clk
3.402 (2.854), against 2.690, 2.306 and 2.206 ns. Repair buffers 66,734
um2 and hold buffers 17,193 um2 against 40,000 together; clock tree
42,266 um2. Both stay open in ``signoff/pending``.

5. Figures beside route-20
==========================

.. table::

   ================================== =================== ===================
   Figure                             ``route-20``        ``route-21``
   ================================== =================== ===================
   setup, slow corner                 +0.566 ns           +0.590 ns
   hold, worst mode and corner        +0.043 ns           +0.040 ns
   hold inside the core               +0.071 ns           +0.070 ns
   hold with the drawn fill           +0.041 ns           +0.040 ns
   cell area                          818,639 um2         819,456 um2
   antenna diodes (all)               519                 712
   repair + hold buffers              84,027 um2          83,927 um2
   utilization                        52.2%               52.2%
   clock network power                4.95 mW             4.93 mW
   standard-cell power                17.76 mW            17.72 mW
   chip power                         60.86 mW            60.82 mW
   IR drop VDD / VSS                  0.219% / 0.165%     0.218% / 0.165%
   standby ratio                      14.4%               14.4%
   register latency max, core/rx/add  2.941 / 3.025 /     2.951 / 2.977 /
                                      3.378 ns            3.402 ns
   strict antenna deck, worst         265.5 (fails)       0 markers
   wire length                        3.56 m              3.56 m
   ================================== =================== ===================

The final database has sha256 0dee93a4... (``runs/release-2.3-database.sha256``).

6. Rebuild from a fresh clone
=============================

``make flow-final`` in a fresh clone of 9dbddab (the commit tagged
``2.3``), from an empty build folder at twelve threads, ended with exit
status 0 in 45 minutes. Its ``6_final.odb`` has sha256 0dee93a4..., the
recorded one, and its ``6_final.v`` is equal. Its ``6_final.gds`` differs
only in the date fields of the library and cell records: a digest of every
GDS record with those dates left out is the same for both files (a
throwaway script, not part of the project). ``5_1_grt.odb`` differs in
bytes while ``5_route.odb`` is equal; what differs in it was not read.
Sign-off was not run again on the clone.

Release 2.4 changes the RTL of the transmit copy, so ``route-22`` and
``route-23`` lay the chip out anew (``route-23.rst``).
