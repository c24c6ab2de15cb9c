.. ----------------------------------------------------------------------------
.. standby-01.rst : standby power after the RTL clock gates
.. ----------------------------------------------------------------------------

=======================================
Run standby-01: Standby Clock Gating
=======================================

1. Cause
========

``tests/standby_power.sh`` on the placed database (ideal clocks, typical
corner, placement parasitics) gave a standby ratio of 35.2% against the 15%
limit of section 12 of ``doc/spec.rst``. The sequential cells took 6.18 of the
6.48 mW in standby, nearly all of it internal power of registers whose data
stayed constant. Most of them sat in ``sched``, ``host_spi``, ``rx_pointer``,
``io_fabric``, ``rx_capture``, ``regs``, ``ohb_tx_copy`` and the two
``config_sync`` instances, which were clocked every cycle. The tree adds its always-running trunks after clock tree synthesis,
so the placement ratio must stay well below the limit.

2. Fix
======

Each block now clocks its registers through ``tohp_clock_gate`` only while a
register can change (commits d9833fb, acfc7c9, 1d1a418). The scheduler's read
select loads zero once when no entry is valid and nothing but the next-entry
read uses it, and its event side, the host port, the I/O fabric, the transmit
copy, the capture side and both configuration copies open only for their own
requests. The ``rx_pointer`` stages stop 24 cycles after LOS has frozen the
framer output with no channel enabled, and reopen in the cycle LOS falls or a
configuration loads. The drop bus registers stay on the ungated clock because
``drop_clk`` is taken from their leaf. The bench figures are unchanged.

.. code-block:: text

   standby power: standby standard cells 1.152 mW, macros 0.001 mW, pads 11.219 mW, total 12.372 mW
   standby power: workload standard cells 16.428 mW, macros 0.496 mW, pads 42.912 mW, total 59.836 mW
   STANDBY PASS ratio 7.0%, limit 15%

3. Before and after
===================

The table gives the script's figures at two threads. The first column is the
placed database of the main tree before this work, the others are placements
of the branch commits (``make flow-place``).

.. table::

   ======================= ============ ============ ============
   Figure                  before       acfc7c9      1d1a418
   ======================= ============ ============ ============
   standby, std. cells     6.477 mW     1.443 mW     1.152 mW
   full load, std. cells   18.395 mW    16.715 mW    16.428 mW
   ratio                   35.2%        8.6%         7.0%
   ungated flip-flops      1,340        277          211
   core_clk WNS (func)     not read     not read     +1.012 ns
   design area             1,406,612    1,408,414    1,407,498 um2
   ======================= ============ ============ ============

In standby the rest is mostly synchronizers and counters that must run, such
as the scheduler's flywheel and slot counters. The split by block of 1d1a418,
from the same standby activity, follows.

.. table::

   ======================== ==========
   Block                    Standby
   ======================== ==========
   ``u_defect_sync``        0.286 mW
   ``sched``                0.229 mW
   ``regs``                 0.087 mW
   ``reset_ctrl``           0.086 mW
   clock monitors (2)       0.136 mW
   ``rx_pointer``           0.059 mW
   ``host_spi``             0.049 mW
   ``config_sync`` (2)      0.081 mW
   ======================== ==========

4. Open points
==============

The ratio after clock tree synthesis was not measured. The new gates with more
than 64 sinks become root gates for ``flow/cts/clock_gates.tcl``, so the tree
and its hold fixing have not yet been run with them. The 27-bit defect
synchronizer is the largest remaining consumer and was left as it is, because
gating a synchronizer changes its crossing scheme.
