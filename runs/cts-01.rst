.. ----------------------------------------------------------------------------
.. cts-01.rst : first stock clock tree on the placed chip
.. ----------------------------------------------------------------------------

=====================================
Run cts-01: First Clock Tree Trial
=====================================

1. Setup
========

The placed database of commit a07e516 at 124 entries was given the flow's
stock clock tree step, with leaf clusters of 8 and a root buffer distance of
100 um for the fanout limit of 8, and hold repair with a 0.05 ns margin. The
settings were passed on the command line and are not in ``flow/config.mk``.
This run is a trial that shows what the next stage needs. It is not part of
the committed flow.

2. Results
==========

The step took 10 min 39 s. Setup still met, but the tree left the gated and
ungated branches far apart, and hold repair stopped far short.

.. code-block:: text

   cts__timing__setup__ws                       0.0211235
   cts__timing__hold__ws                       -4.75202
   cts__timing__hold__tns                     -80.6222
   cts__clock__skew__setup                      2.16427
   cts__design__instance__count__hold_buffer    339
   cts__design__instance__count__stdcell        32336

   Clock core_clk
      3.67 source latency u_core.u_cpu.overrun$_DFF_PN0_/CLK ^
     -1.55 target latency u_core.u_regs.u_alarm.u_gate.u_cell/CLK ^
   Clock add_clk
      1.72 source latency u_core.u_reset_ctrl.u_add.stage2$_DFF_PN0_/CLK ^
     -3.94 target latency u_core.u_tx_add.delay_line[72]$_DFF_PN0_/CLK ^

3. Conclusion
=============

The stock tree balances the branches behind the 124 clock gates only
coarsely, so core_clk latency spreads from 1.5 to 3.7 ns and add_clk reaches
3.9 ns behind the transmit root gate. The clock tree stage needs a designed
structure (gate placement near the root, trunks per domain, the SRAM clock
pins hung on the register tree) before hold repair can be judged. This stage
is open.
