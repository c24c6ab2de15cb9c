.. ----------------------------------------------------------------------------
.. place-02.rst : scheduler read path at placement
.. ----------------------------------------------------------------------------

=====================================
Run place-02: Scheduler Read Path
=====================================

1. Cause
========

With the processor's I/O request fixed (commit c3cb5cd), placement at
``SCHED_ENTRIES`` = 96 moved the worst core_clk paths into the scheduler's
table read. The read index was chosen among the processor, the host and the
slot-ahead read, then decoded and sent through a 96:1 multiplexer of 22 bits
over 2,268 table flops spread across the core, in one cycle.

.. code-block:: text

   u_core.u_sched.table_rdata[10]/D   required 7.74   arrival 9.18   slack -1.44
   u_core.u_sched.io_rdata[10]/D      required 7.75   arrival 9.17   slack -1.42
   u_core.u_sched.next_entry[10]/D    required 7.75   arrival 9.10   slack -1.35

   _26277_/Y (sg13g2_nand3b_1)   fanout 5   0.132 pF   slew 1.800 ns   delay 1.463 ns
   _26279_/Y (sg13g2_inv_1)      fanout 7   0.177 pF   slew 1.416 ns   delay 1.884 ns

Sixteen processor endpoints also missed by up to 0.05 ns (the DMEM bit mask
and the abort registers), through the ALU's subtract select.

2. Fix
======

The scheduler now grants a read and registers its index in one cycle, decodes
it into one select flop per entry, and reads the entry through an AND-OR tree
from those flops in the next cycle. The processor's index comes straight from
its ``io_addr`` register, so a table load still returns in cycle t+2. The
ALU's subtract select is registered in front of X. Both changes are in commit
a07e516, and the bench output of every run is unchanged.

3. Before and after
===================

The table compares slow-corner setup slack at placement (placement
parasitics, ideal clocks), from the report scripts of this run.

.. table::

   ========================== ================ ================ ================
   Figure                     Before, 96       After, 96        After, 124
   ========================== ================ ================ ================
   core_clk WNS               -1.44 ns         +0.47 ns         +0.54 ns
   core_clk TNS               -73.61 ns        0                0
   core_clk failing ends      83               0                0
   rx_clk WNS                 +4.49 ns         +4.26 ns         +4.69 ns
   add_clk WNS                +4.58 ns         +4.41 ns         +3.72 ns
   drop_clk WNS               +0.49 ns         +0.41 ns         +0.42 ns
   tx_clk WNS                 +1.87 ns         +1.79 ns         +1.78 ns
   placed standard cells      28,612           27,451           29,188
   standard-cell area         633,539 um2      627,216 um2      not read
   ========================== ================ ================ ================

The worst core_clk path after the fix runs through the ALU to the jump target
on the ``imem1`` address pins. Hold was not judged, because no clock tree is
built.
