.. ----------------------------------------------------------------------------
.. base-01.rst : release 2.0 baseline measures on route-09
.. ----------------------------------------------------------------------------

=================================================
Run base-01: Release 2.0 Baseline on ``route-09``
=================================================

1. Setup
========

Release 2.0 is judged against ``route-09`` (release 1.1). The measures below
were read on its databases as ``eco-09`` rebuilt them bit for bit: the flow
results (``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``6_final.odb``) and
sign-off's run on them (extraction at each corner, workload activity,
``report.json``). Every session ran single-threaded. The flow's layer RC is
``flow/route/parasitics.tcl`` as committed, which is unchanged since
``route-09``. In the commands, ``$RESULTS`` is the flow's results folder,
``$SIGNOFF`` sign-off's run folder and ``$RC`` a copy of the committed
``parasitics.tcl``:

.. code-block:: text

   tests/clock_latency.sh $RESULTS/6_final.odb $SIGNOFF/parasitics/slow_1p08V_125C.spef build/base/latency
   TREE_RC=$RC TREE_EXTRACTED=$SIGNOFF/parasitics/typ_1p20V_25C.spef \
       flow/measure/tree_power.sh $RESULTS/4_cts.odb $SIGNOFF/activity/activity.tcl build/base/tree_power/calibrate
   TREE_RC=$RC flow/measure/tree_power.sh $RESULTS/4_cts.odb $SIGNOFF/activity/activity.tcl build/base/tree_power/cts
   TREE_RC=$RC flow/measure/tree_power.sh $RESULTS/6_final.odb $SIGNOFF/activity/activity.tcl build/base/tree_power/final
   TREE_RC=$RC TREE_SPEF=$SIGNOFF/parasitics/typ_1p20V_25C.spef \
       flow/measure/tree_power.sh $RESULTS/6_final.odb $SIGNOFF/activity/activity.tcl build/base/tree_power/final_spef
   CORR_RC=$RC flow/measure/estimate_gap.py run $RESULTS $SIGNOFF/parasitics/slow_1p08V_125C.spef build/base/estimate_gap
   CHECK_ODB="$RESULTS/3_place.odb $RESULTS/5_1_grt.odb $RESULTS/6_final.odb" \
       openroad -exit -no_init -threads 1 tests/area_classes.tcl

2. Register clock latency
=========================

``tests/clock_latency.sh`` loads the final database with the slow corner's
Liberty, the mode's constraints and the extraction as sign-off's timing
session loads them (clocks propagated, on-chip variation with the 5% derates
of the SDC). For every register clock pin it takes the late arrival of the
register's active edge, less the time of the clock edge that starts it. Macro
clock pins are listed apart, and so are the root gates (the first gate on a
clock path with more than 64 sinks below it). It fails when a Liberty file,
the database, the SPEF or a named clock is missing, when a register clock pin
has no clock or more than one, and when a driver on a register's clock path
has no parasitics.

The registers of ``route-09`` read as follows in ``func`` at the slow corner:

.. table::

   =========== =========== ========== ========== ========== ================================================
   Clock       Registers   Maximum    Mean       Minimum    Latest register
   =========== =========== ========== ========== ========== ================================================
   core_clk    4,735       3.362 ns   2.677 ns   2.312 ns   ``u_ohb_tx_copy.capture[29]``
   rx_clk      1,686       2.883 ns   2.535 ns   2.373 ns   ``u_rx_config.cfg_au4[3]``
   add_clk     1,378       2.758 ns   2.432 ns   2.282 ns   ``u_tx_config.cfg_enable[7]``
   =========== =========== ========== ========== ========== ================================================

The forwarded clocks reach their ports at 6.706 ns (``drop_clk``) and
6.037 ns (``tx_clk``), which includes the output pad into its board load. The
macro clock pins lie between 1.825 and 1.981 ns on ``core_clk``, at 2.452 ns
(``ohb_rx`` A_CLK, ``rx_clk``) and at 1.647 ns (``ohb_tx`` A_CLK, ``add_clk``).

The clock reaches the processor's root gate output
(``u_core.u_cpu.u_clock_gate.u_cell/GCLK``, 797 sinks) at 1.245 ns, the
figure of the worst setup path. The other root gates are reached as follows:

.. code-block:: text

   gate                                   clock      sinks  latency (ns)
   u_core.u_tx_clock_gate                 add_clk     1349  1.041
   u_core.u_cpu.u_clock_gate              core_clk     797  1.245
   u_core.u_test_ctrl.u_clock_gate        core_clk      93  1.265
   u_core.u_sched.u_table_gate            core_clk    2728  1.507
   u_core.u_rx_pointer.u_eval_gate        rx_clk       432  1.512
   u_core.u_io_fabric.u_fabric_gate       core_clk     117  1.569
   u_core.u_rx_framer.u_framer_gate       rx_clk       389  1.823
   u_core.u_sched.u_event_gate            core_clk     115  1.859
   u_core.u_rx_pointer.u_stage_gate       rx_clk       244  1.867
   u_core.u_rx_pointer.u_channel_gate     rx_clk       312  1.869
   u_core.u_rx_capture.u_capture_gate     rx_clk       178  1.871
   u_core.u_host_spi.u_port_gate          core_clk     171  1.875
   u_core.u_rx_capture.u_chain_gate       rx_clk        84  1.876
   u_core.u_sched.u_select_gate           core_clk     125  2.161
   u_core.u_ohb_tx_copy.u_copy_gate       core_clk      68  2.777

A maximum 20% below these gives 2.690 ns on ``core_clk``, 2.306 ns on
``rx_clk`` and 2.206 ns on ``add_clk``. This figure is the script's own and is
not sign-off's ``clock_latency_ns``.

3. Tree-stage clock power
=========================

``flow/measure/tree_power.sh`` times a database at the typical corner in
``func`` with the workload's activity as sign-off's power check wrote it, and
groups cell power as that check does: pads and macros apart, then every cell
with a clock on an output (clock), the registers (sequential), and the rest
(combinational). A tree buffer that the activity does not name takes the
activity of the nearest annotated pin above it, so a new tree below a gate is
not read at the full clock rate. With sign-off's typical extraction on
``6_final`` the script gives sign-off's figures, which confirms the groups and
the activity:

.. table::

   ============================ ========= ============ =============== ===============
   Power (mW), typical corner   Clock     Sequential   Combinational   Standard cells
   ============================ ========= ============ =============== ===============
   sign-off, ``report.json``    10.480    14.074       1.343           25.897
   ``6_final``, sign-off SPEF   10.480    14.075       1.342           25.897
   ``4_cts``, estimate          11.897    14.348       1.535           27.779
   ``4_cts``, tree scaled       10.493    14.363       1.535           26.390
   ``6_final``, tree scaled     10.494    14.362       1.636           26.492
   ============================ ========= ============ =============== ===============

Sign-off's run also reads 0.107 mW in the macros and 39.830 mW in the pads,
65.835 mW in all. Activity covers 98.97% of the pins on ``4_cts`` (at least
95% is required); the 135 pins of the ungated trunks run at their clock's
rate.

Calibration. The tree's nets are estimated at placement with the flow's RC
and written out, each net's capacitance is multiplied by the factor of its
class, and the scaled file is read back. A class's factor is the extracted
over the estimated wire capacitance of its nets on ``route-09``'s ``4_cts``,
each net weighted by its driver's toggle density, because switching power
follows that sum and the ungated upper tree is estimated heavier than the
gated leaves:

.. table::

   ====================== ====== ========== =========== ========= ==========
   Nets driven by         Count  Estimate   Extracted   Ratio     Factor
   ====================== ====== ========== =========== ========= ==========
   clock gates            167    0.46 pF    0.21 pF     2.186     0.438
   tree buffers           585    54.27 pF   29.92 pF    1.814     0.510
   leaf buffers           1,756  88.36 pF   58.23 pF    1.517     0.554
   all                    2,508  143.08 pF  88.36 pF    1.619     0.531
   ====================== ====== ========== =========== ========= ==========

Ratio is estimate over extraction, summed, and the factor the weighted
extraction over estimate. Scaled, ``4_cts`` reads 10.493 mW of clock power,
0.1% above sign-off's 10.48 mW. On ``6_final`` with the same estimate the
factors come out at 0.428, 0.510 and 0.554, and the clock power reads
10.494 mW. That check uses the same tree, so it
shows that the repair after the tree does not move the measure, not how the
factors hold for a different tree. Sequential and combinational power read
2% and 14% above sign-off at ``4_cts``, because the signal nets keep the
placement estimate.

The estimate gives the leaf nets the signal wire RC and the nets above them
the clock wire RC: a run with the placement signal factor at 1.26 instead of
1.50 moved the leaf nets' estimate by exactly that ratio and left the others
unchanged. The factors therefore hold only for the RC that they were derived
with, and the script stops when the RC file gives other wire capacitance;
``TREE_EXTRACTED`` derives them again on ``route-09``. With every tree
buffer's activity taken out of the workload's file, 1,823 tree pins took
their activity from above and ``4_cts`` read the same 10.493 mW.

4. Estimate gaps
================

``flow/measure/estimate_gap.py`` times the final database with sign-off's
slow extraction through ``flow/eco/correlate.tcl``, takes its 100 worst setup
endpoints, and times the same endpoints on ``3_place`` with the placement
estimate and on ``5_1_grt`` with the global-route estimate. The gap is the
estimate's slack less the extraction's, endpoint by endpoint, and the data
path runs from the startpoint's output to the endpoint (``gaps.tsv``). The 100
endpoints are 65 ``dmem0``/``dmem1`` inputs, 9 ``imem`` inputs, 21 processor
registers and 5 ``drop_data`` ports, with slack from +0.752 to +1.348 ns
(mean +1.069 ns).

.. table::

   ============ ============ =========== =========== ================= ============
   Estimate     Slack gap,   Worst       Least       Data path slower, Worst
                mean                                 mean
   ============ ============ =========== =========== ================= ============
   placement    -2.298 ns    -3.396 ns   -0.511 ns   +2.690 ns         +4.105 ns
   global route -1.261 ns    -1.419 ns   -0.745 ns   +1.243 ns         +1.376 ns
   ============ ============ =========== =========== ================= ============

Placement times ideal clocks, so only its data path compares. Its five
``drop_data`` paths read 2.6 to 3.0 ns faster than extracted, because the six
hold delay cells in front of each pad are placed after the tree; without them
the data path of the other 95 endpoints is 2.976 ns slower at placement. At
global route the whole gap is in the data path, as in ``corr-02``.

Wire capacitance of the nets in both files, estimate over extraction, binned
by the extracted capacitance (median per net beside the sum):

.. table::

   ============================== ======== ========== ========== ======= ========
   Nets                           Count    Estimate   Extracted  Ratio   Median
   ============================== ======== ========== ========== ======= ========
   placement, under 20 fF         27,724   239.23 pF  148.64 pF  1.609   1.582
   placement, 20 to 100 fF        4,529    293.26 pF  186.95 pF  1.569   1.548
   placement, over 100 fF         888      166.10 pF  141.08 pF  1.177   1.321
   global route, clock (``clk*``) 2,332    142.85 pF  98.12 pF   1.456   1.724
   global route, under 20 fF      28,474   308.33 pF  151.19 pF  2.039   2.183
   global route, 20 to 100 fF     4,584    267.03 pF  189.47 pF  1.409   1.513
   global route, over 100 fF      926      154.22 pF  147.98 pF  1.042   0.981
   ============================== ======== ========== ========== ======= ========

The placement rows are signal nets only, since the tree's nets do not exist
in ``3_place``.

5. Area and sign-off power
==========================

``tests/area_classes.tcl`` gives the same classes as in ``route-09``:

.. table::

   ================================ ========== ========== ==========
   Class (um2)                      3_place    5_1_grt    6_final
   ================================ ========== ========== ==========
   logic from synthesis             150,056    150,310    150,312
   flops and latches                495,364    495,373    495,373
   clock tree buffers and gates     463        93,071     93,071
   hold buffers                     0          8,377      8,557
   repair buffers                   62,619     64,451     64,473
   spare cells                      11,736     11,736     11,736
   tie cells                        6,038      6,038      6,038
   antenna diodes                   0          1,061      1,252
   scan cells of the flow           0          501        501
   total                            726,275    830,919    831,313
   ================================ ========== ========== ==========

Sign-off's power check on the workload (typical corner, ``report.json``)
reads 10.480 mW of clock power (40.5% of standard-cell power), 14.074 mW
sequential and 1.343 mW combinational, 25.897 mW of standard cells.

6. Checks seen failing
======================

Each script was run once on a bad input and failed:

.. table::

   ========================= ================================================ ==========================================
   Script                    Input                                            Message
   ========================= ================================================ ==========================================
   ``clock_latency.sh``      SPEF path that does not exist                    ``... not found or empty``
   ``clock_latency.sh``      SDC copy naming ``core_clk`` ``core_clock``      ``clock core_clk not defined in mode func``
   ``clock_latency.sh``      SPEF without ``clknet_leaf_26`` of ``dmem0``     ``9 clock pins without parasitics``
   ``clock_latency.sh``      SDC copy with the transmit root gate set to 0    ``no clock reaches u_core.ohb_tx...A_CLK``
   ``clock_latency.sh``      ``PDK_ROOT`` without the kit                     ``cannot read ...sg13g2_io_slow...lib``
   ``tree_power.sh``         activity file that does not exist                ``... not found or empty``
   ``tree_power.sh``         first 60,000 lines of the activity file          ``activity on 46.34% of pins``
   ``tree_power.sh``         RC file with the signal factor at 1.26           ``... derive it again (TREE_EXTRACTED)``
   ``estimate_gap.py``       SPEF path that does not exist                    ``... not found``
   ``estimate_gap.py``       results folder without ``5_1_grt.odb``           ``... 5_1_grt.odb not found``
   ``estimate_gap.py``       SPEF cut at 20 MB                                ``spef exited with 1``
   ========================= ================================================ ==========================================

7. Not done
===========

The latency was read at the slow corner in ``func`` only. The tree measure
was calibrated and checked on ``route-09``'s own tree; it has not yet been run
on a different tree, and a cloned gate that the workload does not name runs
at its clock's rate there. ``correlate.tcl`` does not check that the
extraction covers the timed nets, so ``estimate_gap.py`` relies on sign-off's
SPEF being complete. No ``make`` target calls the three scripts yet.

8. Recalibration after ``place-07``
===================================

``place-07`` lowered the placement estimate's signal wire factor from 1.50
to 1.28, which the leaf nets take, so the tree measure was derived again on
``route-09``'s ``4_cts`` with the committed ``flow/route/parasitics.tcl``.
The gate and tree factors stay (0.438, 0.511) and the leaf factor becomes
0.649. With them the measure reads 10.491 mW of clock network power on
``route-09``'s ``4_cts``, against sign-off's 10.48 mW.
