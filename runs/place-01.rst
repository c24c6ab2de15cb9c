.. ----------------------------------------------------------------------------
.. place-01.rst : first placement of the full chip
.. ----------------------------------------------------------------------------

=====================================
Run place-01: First Placement
=====================================

1. Setup
========

The whole RTL at full size (``SCHED_ENTRIES`` = 96) was synthesized, floorplanned
and placed with the flow of commit 0e2482d at four threads: pad ring from the
pinout, the eight macros placed by ``flow/floorplan/macros.tcl``, the power
grid, scan flops in after the floorplan and timing-driven global placement.

2. Results
==========

Synthesis gave 25,751 cells (8 SRAMs, 75 pads, 25,668 standard cells of which
2,031 were buffers), with 7,062 flip-flops and 124 clock gates. The core side
was derived from it (the Madurai-TOHP Specification, section 14). The placement report gave
the figures below.

.. code-block:: text

   detailedplace__design__instance__count__stdcell   28600
   detailedplace__design__instance__area__stdcell    634628
   detailedplace__design__instance__utilization      0.49019
   detailedplace__timing__setup__ws                  -0.557476
   detailedplace__timing__setup__tns                 -19.8182

The worst path ran from the processor's bypass select ``x_a_replace`` through
the address adder and the address decode into the enable of the I/O request
registers (``io_wdata``), 8.28 ns against 7.72 ns required.

3. Decisions
============

Routability-driven placement was switched off. On an earlier netlist it took
264 s and left -0.342 ns, against 169 s and +0.156 ns without it, and its own
congestion estimate never reached its target. A global route of the placed
design, run apart from the flow, showed no overflow, 5.7% of the routing
resources used (Metal2 10.2%, Metal3 9.7%).

The processor was changed to load its I/O request registers on every memory
access and to let the late range check drive ``io_valid`` alone (commit
c3cb5cd). Run ``place-02`` shows the effect.

Hold was not judged: the clock tree is not built.

4. Checks seen to fail
======================

The CI checks were run once on bad inputs. ``flow/check_floorplan.tcl``
failed on a corrupted copy of the placed database in each of seven ways
(``ohb_rx`` turned to R0, ``rf1`` moved 50 um, cells in a keep-out, a missing
pad filler, an added flop without scan, the top routing layer set to
TopMetal1). ``flow/check_flow.tcl`` failed in each of eleven ways, among them
an SDC naming a missing object (``tx_frame``), a missing ``add_clk``, 1,428
unconstrained endpoints, macros over rows, a placement error and a cut VDD
pin.
