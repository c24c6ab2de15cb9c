.. ----------------------------------------------------------------------------
.. route-11.rst : second build of release 2.0, up to the routed repair
.. ----------------------------------------------------------------------------

=================================================================
Run route-11: Release 2.0 up to the Routed Repair, and Tree Trials
=================================================================

1. Setup
========

The working build (``build/`` emptied) ran ``make flow-final`` at commit
5033e18 at twelve threads, the first run of the routed repair round with
its delay-cell step for hold (commit 27a4564). It was stopped after the
routed repair and fill (``5_route.odb``): the finish stage began global
routing again once the next run's configuration had changed, and was cut
off there. No sign-off run was made on it. Its databases served the
analyses below, each a script run by hand in a session of its own; the
scripts are not in the tree, except where a section names a flow file.

2. Hold in the routed repair
============================

Read on the written copy's extraction (``flow/eco/check.tcl``, the same
rules, via resistances and corner scaling as sign-off's) in the router's
session, all modes in one:

.. table::

   ============ ============== =========== ==================================
   Step         Setup, slow    Hold        Change
   ============ ============== =========== ==================================
   before       +0.510 ns      -0.058 ns   38 endpoints under 20 ps
   round 1      +0.492 ns      +0.008 ns   38 ``dlygate4sd3_1`` before them
   round 2      +0.492 ns      +0.022 ns   4 more
   ============ ============== =========== ==================================

The third round was not needed; the router left 0 markers. The endpoints
before repair were the add port's input registers (-51 ps), scheduler scan
inputs (-31 ps), ``dmem1`` A_DIN[13] (-27 ps), ``rf0`` B_ADDR[0] and
``ohb_tx`` B_DIN. Release 1.1's 1 ps case and ``route-10``'s -33 ps at
``dmem1`` A_DIN were both of this kind, which the session's own parasitics
had read 35 to 230 ps better.

3. Register clock slew after routing
=====================================

On the same extraction at the slow corner, 40 register clock pins read
over 250 ps, all scheduler entry registers, worst 808 ps at
``g_entry[69]`` data_out[13] (``route-10``: 565 ps at typical at the same
register). Each such leaf had its buffer at y = 1,659 um, under ``rf1``
(x 812 to 1,515 um, y 1,674 to 1,811 um), and some sinks at y = 1,837 um,
above it: 178 um apart, but the wire runs round the 703 um wide SRAM. The
hand-built leaves took sinks on both sides of an SRAM because their span
is measured without the macros. Fix (commit 84538e5): a leaf whose sinks
lie on two opposite sides of an SRAM is cut in two; on this placement that
adds 92 buffers.

4. Port register skew at the tree stage
========================================

On ``4_cts`` with the placement estimate at the slow corner, the registers
on the line ports' paths against their clock's mean arrival (``route-10``'s
sign-off read 0.533 ns for ``add_clk`` and 0.524 ns for ``rx_clk``):

.. table::

   ================================================ =========== ============
   Registers                                        Clock       Before mean
   ================================================ =========== ============
   add port input registers (``tx_add.in_*``)       add_clk     0.58 - 0.60
   transmit data registers (``tx_framer.tx_data``)  add_clk     0.53 - 0.56
   drop registers (``rx_pointer.drop_*``)           rx_clk      0.39 - 0.52
   add clock monitor divider, last of chain 7       add_clk     1.94 (shift)
   ================================================ =========== ============

The divider ends chain 7 because the serpentine ends by the add clock pad,
where the few ungated registers hang on a tap close to the pad. Fixes
(commit 3d9e6f0): each chain starts and ends on a flop behind a clock gate,
and each leaf that clocks a line port register more than 0.3 ns before the
mean gets buffer levels in front of it (``flow/cts/post_cts.tcl``).

5. Standby at the tree stage
============================

``tests/standby_power.sh`` on ``4_cts`` with the placement estimate read
3.307 mW of standard cells in standby against 17.513 mW at full load
(18.9%). Per instance, at standby: trunk buffers 1.04 mW (core 0.53, rx
0.35, add 0.17), the tree builder's trees under the register taps 0.92 mW
and the taps 0.13 mW for 214 registers and macros, the defect
synchronisers 0.28 mW (54 flops), the flywheel counter and the clock
monitors about 0.37 mW. The gated branches draw nothing.

Trials on the same placement, each judged by the standby estimate at the
tree stage:

.. table::

   ============================================= ============ =============
   Trial                                         Standby      Setup after
                                                 cells        tree repair
   ============================================= ============ =============
   ``route-11`` tree (commit 5033e18)            3.307 mW     +0.084 ns
   every trunk gate at its trunk's start, 11     3.320 mW     +0.059 ns
   moved back by their gating check, tap trees
   built by the hook
   gates moved only with 6 ns of ideal gating    2.636 mW     +0.060 ns
   check, tap roots as the taps (commit 3d9e6f0)
   ============================================= ============ =============

In the first trial the eleven gates moved back kept private repeater chains from
the pad that ran in standby (0.74 mW), which cancelled the saving on the
trunks (1.04 to 0.69 mW) and the taps' trees (1.05 to 0.67 mW). At the
trunk's start a gate's clock arrives about 1.8 ns before its enable's
registers; with ideal clocks, the gates that later read -3.8 to -0.4 ns
there had 2.3 to 5.3 ns of gating check, the ones that met had 6.0 ns and
more, except the receive capture gate (9.5 ns, -3.3 ns at the start), which
the tree stage moves back. The full-load figure of the last trial was not
simulated; with route-11's 17.51 mW the ratio would be 15.1%.

6. Area by class at global route
================================

``tests/area_classes.tcl`` on ``5_1_grt``: 791,115 um2 of standard cells,
of which flops 496,008, logic 164,096, repair buffers 60,902, clock tree
39,732, spare cells 11,558, hold buffers 10,892, tie cells 6,038 (832
cells, one for each tied pin), antenna diodes 1,388. Sharing a tie cell
among up to eight pins within 100 um (``flow/place/ties.tcl``) takes the
tie cells to 172 in ``route-12``.

Nets into SRAM inputs, by the half-perimeter of their pins: 1,192 under
100 um, 251 from 100, 135 from 200 and 254 over 300 um; those get a diode at
the SRAM pin before global routing (``flow/route/macro_diodes.tcl``, 258 on
this placement), for the strict antenna deck.
