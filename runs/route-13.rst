.. ----------------------------------------------------------------------------
.. route-13.rst : release 2.0 candidate with the tie fix, stopped in sign-off
.. ----------------------------------------------------------------------------

=====================================================================
Run route-13: Release 2.0 Candidate with the Tie Fix, Stopped in Sign-off
=====================================================================

1. Setup
========

A clean clone of f6c36ee under ``/var/cache``, twelve threads. Synthesis,
floorplan and placement ran there (``make flow-place``, 24 minutes). Before
the tree stage the clone was brought to fa18a6c (tree cells off SRAMs,
channels between SRAMs), so the flow from the tree on ran the scripts of
fa18a6c. The route stage stopped in the routed repair (section 3) and was
run again from the global route with 3d149a8's repair; the sign-off run
started at c0d7a7b, whose changes after 3d149a8 are the pending list and
the configuration's goals. The sign-off run and the own scripts were
stopped once the clock check had failed (section 5), so that
``route-14`` could start at once.

2. Flow
=======

Placement: 832 tie cells became 194 shared ones (51 tie-low, 143
tie-high), with every SRAM pin grouped by its own position (commit
6d03c0a); the 49 spare groups took 1.63% of the placed cell area.

Tree stage: 233 gates, 19 at their trunk's start; 70 tree cells and gates
whose loads' centre lay on an SRAM were placed at their nearest load; 45
buffer levels in front of line port register leaves; setup -0.008 ns and
hold +0.047 ns after the stage's repair.

Global route: 0 overflows, 245 SRAM inputs with a diode (``route-12``:
971), worst setup +0.037 ns after repair (margin 0.05 ns).

3. The routed repair
====================

The router ended with 0 markers. The first route stage then stopped:

- The check of the routed copy listed 28 electrical misses, 26 of them
  SRAM BIST address inputs (sized up in round 1) and two on one net: an
  ``o21ai_1`` above rf1 drove an inverter 300 um below it, and the router
  took the wire round the SRAM, 2.79 ns of slew at the slow corner
  against Liberty's 2.51. The cell has no larger size, so the round could
  do nothing.
- Round 2's incremental global route stopped the flow with GRT-0116: the
  routed nets count as usage there, and its delay cells sat at imem0 and
  imem1 ``A_DIN[24]``, in the channel between the two SRAMs' pin rows.

Commit 3d149a8 gives a driver with no larger size a buffer beside it for
its loads (``tohp_slew_*``, counted as repair) and lets the router take the
incremental global route's overflow. The route stage ran again from the
global route:

.. table::

   ============ ============== =========== ==================================
   Step         Setup, slow    Hold        Change
   ============ ============== =========== ==================================
   before       +0.679 ns      -0.103 ns   28 electrical misses at core pins
   round 1      +0.463 ns      +0.049 ns   16 drivers sized up or buffered,
                                           21 delay cells
   ============ ============== =========== ==================================

No second round was needed, and the router ended with 0 markers. One of
the two buffers of round 1 went after a ``buf_16`` that the same round had
just sized up for a BIST address net of eight SRAM pins, because the round
judges each listed pin in turn; the net then has a ``buf_8`` after a
``buf_16``, which meets the limits but is not what the rule intends.

4. Own scripts
==============

.. table::

   ================ ======= ====================================================
   Check            Result  Figure
   ================ ======= ====================================================
   utilization      PASS    52.8% (51 to 53%)
   spare_coverage   PASS    49 groups, 1.47%, farthest cell 169.7 um, 439 tie
                            cells of at most 8 loads
   signal_layers    PASS
   pad_order        PASS    75 pads in release 1.3's order
   area_limits      open    clock tree 43,366 um2; repair 61,234 + hold 15,219
                            = 76,453 um2 (at most 40,000)
   scan_shift       PASS
   four_state       PASS
   bist_netlist     PASS
   standby_power    open    2.729 against 17.434 mW, 15.7% (under 15%)
   long_runs        PASS
   antenna_strict   stopped with the run
   ================ ======= ====================================================

Cell area 796,110 um2 (37,786 cells), with the spares.

5. Sign-off (stopped)
=====================

``signoff run signoff/tohp.toml -j 8 --record``, stopped after 16 minutes.
Passed by then: design, size, structure, bench, placement, crossings,
antenna, parasitics, electrical (28 of 28: the tie fault's SRAM input slews
are gone), corners, slack (60 of 60), grid, coverage, constrained,
exceptions, sdc, macros, power. Clocks failed on register clock slew:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 271.46 ps (at most 150),
        u_core.u_sched.g_entry[63].u_entry.data_out[4]$_DFF_PN0_/CLK; 5 of 7810 pins over

Read on sign-off's typical extraction, the five pins and their leaves:

- Scheduler entry 63 (271 ps) and entry 19 (206 ps): a leaf above the rf1
  row with one sink below it, reached only round rf1 or through the 30 um
  channel between imem1 and rf1. Commit fa18a6c's rule saw sinks on two
  sides of one SRAM, or of imem1 and rf1 taken as one box, but the sink
  below lay in the notch under rf1 that the joined box covers.
- Three processor registers (176 ps) on a ``buf_4`` leaf below rf1 whose
  other load was rf1's clock pin: the tree took an SRAM's load at the
  SRAM's centre, while rf1, flipped, has its pins on its top edge, so the
  wire ran round the SRAM.

Commit d1a01f8 judges a leaf by whether any two of its sinks can only be
joined round an SRAM or through a channel under 50 um between two (both
L-shaped routes crossing one), takes an SRAM's clock pin at its own place,
and gives a node whose branch crosses an SRAM the largest buffer. On the
placement of this run, a probe of every clock net's driver-to-sink routes
found three register or SRAM leaves crossing an SRAM or channel in this
run's tree and none in d1a01f8's.

The same commit sizes trunk nodes from their load (two-branch trunk nodes
had a ``buf_16`` each). On this run's placement the standby estimate at the
tree stage fell from 2.590 to 2.489 mW, with this run's standby activity.
