.. ----------------------------------------------------------------------------
.. cts-02.rst : clock structure trials on the placed chip
.. ----------------------------------------------------------------------------

=======================================
Run cts-02: Clock Structure Trials
=======================================

1. Cause
========

The trials ran on the placed database of this session's first placement
(commit c7bc23c RTL), each building the tree in a scratch session and timing
it at the slow corner alone with placement parasitics. The stock tree
(``e0``) repeated the finding of ``cts-01``. Latency at the registers spread
by 2.2 ns on core_clk, 3.1 ns on add_clk and 1.1 ns on rx_clk. Two causes
were read from the clock paths:

* The tree builder hangs every clock gate on a macro tree of its own, whose
  sink clusters span up to 1.4 mm, so a gate is reached 1.5 to 1.8 ns after
  the pad. The gate's own tree (up to 12 levels for the 1,349 sinks of the
  transmit domain) then comes on top.
* The transmit root gate (``sg13g2_slgcp_1``, the only scan clock gate of
  the library) drove 0.22 pF of trunk wire with a slew of 1.4 ns, which
  cost 0.9 ns.

The latency balancer of the tree builder reported ``inserted 0 delay
buffers`` for every clock, and ``-balance_levels`` is obsolete.

2. Fix
======

The clock structure is now scripted around the stock tree:

* ``flow/cts/clock_gates.tcl`` places each root gate (more than 64 sinks:
  processor, BIST engine, transmit domain, receive framer, pointer engine
  and capture chain) at the core edge in front of its clock pad.
* ``flow/cts/post_cts.tcl`` connects each root gate straight to its pad,
  drives the tree below it from a ``sg13g2_buf_16`` beside the gate, and
  delays every branch from a pad to the latest branch mean of its clock with
  delay cells. It then takes ``drop_clk`` and ``tx_clk`` from the leaf that
  clocks most of their bus's output registers, and puts six delay cells in
  front of each forwarded data pad for the 1 ns hold at the pins.
* The trunk buffer distance went from 100 to 200 um.

3. Before and after
===================

The table gives register clock latency at the slow corner (minimum to
maximum) and worst slack before any timing repair, with placement
parasitics.

.. table::

   ===================== ================ ================ ================
   Figure                e1 (stock)       e5 (gates moved) f1 (scripted)
   ===================== ================ ================ ================
   core_clk latency      1.65 to 3.85 ns  1.50 to 3.43 ns  1.68 to 3.07 ns
   rx_clk latency        1.75 to 2.90 ns  1.76 to 2.80 ns  2.35 to 3.32 ns
   add_clk latency       1.51 to 4.59 ns  1.42 to 4.17 ns  2.01 to 3.00 ns
   setup WNS             -0.323 ns        +0.067 ns        +0.076 ns
   hold WNS              -2.904 ns        -2.491 ns        -1.331 ns
   ===================== ================ ================ ================

In ``f1`` the branch means of each clock lie within 0.5 ns. What remains is
spread inside a branch: the SRAM clock pins of the processor sit 0.8 ns
before its registers, which favours the SRAM read paths, and the small gates
of the register banks sit up to 0.4 ns after the register tree. The hold
misses left are the bus inputs (``rx_data``, ``add_data`` at up to -1.3 ns
slow), which repair buffers.

4. Not checked
==============

The trials ran without timing repair and without routing. The flow run that
uses these scripts is recorded in the run table.
