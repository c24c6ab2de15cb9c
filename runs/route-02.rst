.. ----------------------------------------------------------------------------
.. route-02.rst : first routed chip and its sign-off checks
.. ----------------------------------------------------------------------------

=====================================
Run route-02: First Routed Chip
=====================================

1. Setup
========

The run restarted from the global route of ``route-01`` with the antenna
hook of commit 24deeb1, on twelve threads. The RTL is that of af2a2bd, before
the standby clock gates. Detailed routing took 95 minutes to 0 markers again,
the antenna round after it 12 minutes (175 diodes in all), and the whole
flow 108 minutes. The GDS then got its seal ring and fill
(``flow/finish``).

There was not time for one whole ``make signoff`` run. The sign-off checks
ran in groups with ``--only``: the timing, simulation and power groups on the
routed database saved before the antenna round (``5_2_route_drt.odb``), the
placement, layout and crossing checks on ``6_final.odb``. Each figure below
says which.

2. Results
==========

The flow itself measured, with both corners loaded:

.. table::

   ============================== ======================================
   Figure                         Value
   ============================== ======================================
   standard cells                 35,447 (802,291 um2), fill and decap excluded
   spare groups                   47 groups, 1,269 cells, 11,257 um2 (1.4%)
   antenna diodes                 175
   utilization                    55.2% of the 1,653.12 x 1,651.86 um core
   setup WNS, RCX parasitics      -0.823 ns
   hold WNS, RCX parasitics       +0.001 ns
   IR drop, flow's own analysis   0.89% (VDD)
   ============================== ======================================

Sign-off on the routed database before the antenna round:

.. code-block:: text

   PASS  parasitics, corners, sdc, constrained, exceptions, power (75.5 mW)
   FAIL  slack  setup/func/slow_1p08V_125C: -1.4745 ns, u_core.u_cpu.m_io to
                u_core.u_cpu.io_addr[7]; 283 of 16714 endpoints miss
   FAIL  slack  hold/func/slow_1p08V_125C: -0.336 ns, rx_data[7] to the
                transmit chain's first flop
   FAIL  slack  setup/shift: -6.38 ns rx_data[2] to rx_framer.line_byte[2]/D;
                hold/shift: -1.71 ns, 16 scan inputs to their chain heads
   FAIL  clocks slew at typical 171 ps against 150 at 6 scheduler clock pins
   FAIL  electrical 106 slew, 38 capacitance and 1 fanout (16) misses
   FAIL  antenna 12 nets (worst ratio 414 against 200), before the round
   ERROR ir  121 cells inserted after the tree had no supply connection
             in that database

The clock structure held at sign-off: the skew of the registers on port paths
and every clock item but the slew passed in all three modes.

3. Causes
=========

* Setup. The worst paths run through ``_1`` cells (flops, NAND2, buffers from
  placement repair) that drive 200 to 290 fF, with slews of 1.4 to 2.0 ns.
  The flow repaired against its own wire estimates, which read far lower
  loads than the extraction. Repair with the extracted parasitics, as an
  ECO stage on the routed database, is the next step.
* Scan inputs. In shift mode a core chain's scan input also reaches the
  functional receive registers and is bounded by the 8 ns crossing limit
  against a 10 ns input delay. Their hold to the chain heads was never seen
  by the flow, whose mode timed ``rx_data`` against ``rx_clk`` only. The
  flow mode now also times each scan input against its chain clock.
* Electrical. The same weak drivers, and one clock buffer of the capture
  chain's tree that drives 16 loads.
* IR. ``post_cts.tcl`` inserted cells without ``global_connect``; the final
  report connects them, and the hook now does too.

4. Other checks
===============

On the routed database gatesim (24 items) and rtl (6 items) passed, and on
the final database placement, antenna (after the round), crossings and
equivalence passed, and macros too. The routing check passed 5 of its 6 items
and failed the top layer on the 55 signal ports, whose pins are the pads'
bond pads on TopMetal2. The grid check found 242 supply pins of the cells
inserted after the tree on no net: those cells are held, and
``global_connect`` passes over held cells. The project's own scripts on the
final netlist:

.. code-block:: text

   SCAN PASS        3764 flush bits and 4867 captured bits checked, 0 errors
   BIST PASS        add_clk random phase, add_clk stopped (bist_done at core cycle 5160)
   UTILIZATION PASS 55.2% core 1,653.12 x 1,651.86 um die 2,383 x 2,760 um
   SPARES FAIL      13 cells beyond 200 um of a group, worst 235.2 um
   STANDBY FAIL     ratio 40.7%, limit 15% (RTL before the standby gates)

The fill of the finished GDS left Metal2 at 34.0% against the 35% minimum
(``FILL FAIL`` from ``flow/finish/fill.py``); the other layers passed its
table. The IR check on the final database and the DRC and LVS of the finished GDS
did not finish in the session.
