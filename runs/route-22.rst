.. ----------------------------------------------------------------------------
.. route-22.rst : release 2.4, transmit flip at the end of a core reset
.. ----------------------------------------------------------------------------

==============================================
Run route-22: Release 2.4
==============================================

1. Setup
========

In release 2.3 ``ohb_tx_copy`` took a move of the write half as a flip only
while ``running`` was low, and the first edge after ``core_rst_n`` rose set
it. The detector's pulse is held by ``core_add_rst_n``, which leaves reset
two core cycles later. A level change at the first edge after the core
reset inverted the record, but the copy sequence left its reset state at
the same edge, saw every bit still set and went idle. A level change at
either of the next two edges was taken for a transmit reset and set every
bit. In both cases nothing was copied. The bench run
``tx_flip_core_reset_end`` plays the case from the reference model (a core
reset whose end releases ``core_rst_n`` one core cycle before the level
changes) and fails on release 2.3's RTL:

.. code-block:: text

   BENCH FAIL tx at 1027848.0 ns: entry 57272 (frame 5, row 8, byte 32) class 1: e2 (before scrambling 1c), expected 85 (before scrambling 7b)
   BENCH FAIL tx at 1152848.0 ns: entry 66992 (frame 6, row 8, byte 32) class 1: e2 (before scrambling 1c), expected 85 (before scrambling 7b)
   BENCH FAIL with 2 errors

The line sent 28, a store from before the flip ahead of the reset, where
123 was due. With the end of the reset moved in one-cycle steps across the
flip (25 steps, scratch cases not kept), release 2.3 failed at three
adjacent steps, and the run takes the middle one.

The mend (3888c8b) sets ``running`` only at the edge after a register
(``pulse_live``, on the ungated core clock and reset by ``core_add_rst_n``)
has seen the pulse's reset end. Until then every move is taken as a flip,
which inverts the record and starts the copy sequence again from word 0. A
transmit reset alone leaves ``running`` set. The run passes on the mended
RTL at every step of the sweep, with every other bench and extra run.

2. Flow
=======

Synthesis to the tree stage ran from an empty build folder with the RTL of
3888c8b (twelve threads). The global route stage then stopped in its first
repair:

.. code-block:: text

   series buffers: 0 removed
   macro_diodes: 401 diodes at SRAM inputs on nets over 150 um
   repair_design -verbose -cap_margin 20
   [ERROR EST-0104] inconsistent parasitics state

The series check estimates placement parasitics, and the diodes are then
joined to nets. In ``route-21`` the series check removed 37 buffers and the
stage ran on. On a copy of the tree database the stage stopped in the same
place as it stood and ran through with a second placement estimate after
the diodes, which 51abbcc adds. The flow went on from global routing at
51abbcc (34 minutes):

.. code-block:: text

   global route: 0 overflow, Metal2 26.0%, Metal3 22.6% of capacity
   eco: before setup 0.091 hold -0.030, 33 electrical misses at core pins
   eco: round 1, 18 drivers sized up or buffered, 134 delay cells for hold
   eco: round1 setup 0.756 hold 0.062, 0 electrical misses at core pins
   eco: round 2, 6 delay cells for hold
   eco: round2 setup 0.756 hold 0.069, 0 electrical misses at core pins
   eco: round 3, 1 delay cells for hold
   eco: round3 setup 0.756 hold 0.070, 0 electrical misses at core pins
   eco: 0 router markers

Tree stage: 232 gates, 19 at their trunk's start, of which both receive
gates went back to their loads (gating checks -3.867 and +0.410 ns at the
trunk's start), 6, 4 and 1 taps on ``core_clk``, ``rx_clk`` and
``add_clk``, 48 levels in front of line port leaves.

3. Sign-off
===========

``make signoff RECORD=--record`` at 5d0275a, on the same build:

.. code-block:: text

   SIGNOFF PASS tohp: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup +0.756 ns at the slow corner (``imem1`` read data to its BIST capture
register), hold +0.070 ns (``shift`` mode, fast corner), power 61.07 mW
(clock network 5.18 mW), IR drop 0.234% on VDD, utilization 52.2%, DRC 0,
mutants 30 of 30 and 19 of 20. The own scripts:

.. code-block:: text

   FAIL   standby_power    STANDBY FAIL ratio 15.5%, limit 15%
   OPEN   area_limits      AREA FAIL: repair and hold 82467 um2 over 40000
   OPEN   clock_latency    CLOCK-LATENCY FAIL: maximum latency over its bound
   PASS   antenna_strict   ANTENNA-STRICT PASS 10 markers on 1 nets over the kit's ratio, all within the tolerance of 1.1 (0 pad nets), worst net15952 200.7, deck 1287 s
   PASS   cell_power       CELL-POWER PASS: 17.966 mW, at most 22.0 mW
   PASS   fill_timing      FILL TIMING PASS: worst setup +0.599 ns, worst hold +0.058 ns on sign-off's SPEF and with the drawn fill, 0 hold endpoints under +20 ps

Every other own script passed, and ``make signoff`` ended with exit status
2 after 51 minutes. Register latency maxima 3.039, 3.047 and 3.221 ns
(core, rx, add); repair buffers 64,357 and hold buffers 18,110 um2.

4. Standby
==========

The standby run's clock network took 1.719 mW against 1.492 mW in
``route-21``, read per instance from the same activity:

.. table::

   ========================================= ============ ============
   Cells                                     ``route-21`` ``route-22``
   ========================================= ============ ============
   ``core_clk`` trunk                        0.387 mW     0.454 mW
   ``rx_clk`` trunk                          0.187 mW     0.213 mW
   repeaters before the receive chain gate   none         0.098 mW
   repeaters before the receive capture gate 0.088 mW     0.093 mW
   ========================================= ============ ============

The ``core_clk`` taps were grouped anew on the new placement (6 against 8).
The receive chain gate, which sat at its trunk's start in ``route-21``,
went back to its loads, so the three repeaters in front of its tree ran in
standby. The checks that moved both receive gates were read with the
gates at the trunk's start on enable wires that no repair had seen; after
routing, at their loads, the same checks read +8.043 and +8.988 ns
(``rx_clk`` period 12.86 ns). The tree stage now repairs the design before
it reads those checks (9303cba). On a copy of this run's placement the
repaired tree kept every gate at its trunk's start, and the standby ratio
with placement parasitics read 13.6% against 14.6% for this run's tree.
``route-23`` is the layout with that change. This run is not released.
