.. ----------------------------------------------------------------------------
.. place-06.rst : line-path regions judged at global route
.. ----------------------------------------------------------------------------

==============================================
Run place-06: Line-Path Regions at Global Route
==============================================

1. Setup
========

The placement of ``route-07`` (``make signoff`` of commit ec9fdd1) packs the
cells into one block in the core's centre. The north-east corridor and the
band above the overhead buffers stay nearly empty, and the scheduler sits
outside its corridor. This run tried to hold the line paths in the band that
section 14.3 of the specification gives them.

``flow/place/guides.tcl`` runs before global placement when
``TOHP_PLACE_GUIDES=1``. It puts each of the six line-path units into a
group with a region of its own in the band above the overhead buffers. The
transmit framer, transmit pointer and receive capture take the lower 220 um,
from west to east. The receive framer, receive pointer and add unit take the
380 um above them, and the add unit stops 10 um below ``dmem1``. Synthesis is
flat, so only registers keep their unit's name. Each logic cell joins the unit
whose registers alone it feeds, which placed 7,328 cells (229,389 um2) in the
six groups. ``flow/place/global_place.tcl`` removes the regions again once
global placement has ended. The scheduler was left free.

The run started from its own synthesis and floorplan of ec9fdd1, whose netlist
equals ``route-07``'s byte for byte, and went to global route with two threads.
A control run of the same commit and settings without regions went alongside
it with one thread.

2. What the placer did
======================

The global placer treats every region as a fence for the cells outside its
group, whatever the region type. A trial with only the receive registers
grouped gave the same placement with an inclusive and an exclusive region,
and the top level's fixed area grew by the region's area. In this run the six
boxes took 956,000 um2 from the top level:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       1786777.574 um^2
   [INFO GPL-0019] Utilization:                    38.388 %

against 829,213 um2 and 31.552% in the control run. A region that holds
only registers would therefore push their logic out of the band, which is
why the logic cells join the groups.

The timing-driven placer, which the flow uses, stopped at its first timing
iteration, in the buffering that follows its design repair:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 4509 buffers in 836 nets.
   [CRITICAL RSZ-2008] buffering pin _34183_/Y: wire step options empty

The pin drives a net of 27 loads inside the receive capture group. Virtual
timing iterations (``GPL_KEEP_OVERFLOW=0``) stopped at the same pin. The
guided placement was therefore made without timing, and the control run
without timing as well, so that the two differ in the regions alone. The
hook now sets ``GPL_TIMING_DRIVEN = 0`` with the regions.

A picture of the global placement with the units coloured showed every unit
in its box, and the six region placements converged before the top level
(iterations 293 to 405, the top level at 425). The picture of the placed
design (``flow/picture.tcl``) shows the north-east corridor filled and the
line paths in the band. The lowest rows above the overhead buffers are still
sparse, since the grouped cells gathered toward their neighbouring units.

3. Results
==========

The table compares the guided run with its control and with ``route-07``, all
of commit ec9fdd1. Whole-design slack is the flow's own figure at the slow
corner. Line-path figures come from ``flow/place/line_paths.tcl``, slow
corner only, over the 20 worst setup paths of each capture clock. At global
route the wire is the routed length of those paths' nets. The guided run never
finished its global route, so the two runs without timing are also compared on
their tree databases (``4_cts.odb``) with placement parasitics, where the wire
is the half-perimeter of the same nets, taken by a copy of the script.

.. table::

   ====================================== ============ ============ ============
   Figure                                 route-07     control      guided
   ====================================== ============ ============ ============
   timing-driven global placement         yes          no           no
   legalized HPWL                         2,430,095 um 2,424,483 um 2,796,383 um
   cell area after the tree               808,136 um2  806,909 um2  819,240 um2
   setup after the tree and repair        +0.013 ns    -1.386 ns    -1.680 ns
   hold after the tree and repair         +0.021 ns    +0.013 ns    -0.112 ns
   rx_clk worst, tree database            not run      +0.578 ns    +1.098 ns
   rx_clk wire of 20 paths, tree          not run      2,185 um     2,757 um
   add_clk worst, tree database           not run      +0.394 ns    +0.770 ns
   add_clk wire of 20 paths, tree         not run      3,696 um     5,471 um
   global-route overflow                  0            0            not ended
   global-route wire length               4,158,086 um 4,262,371 um not ended
   setup WNS after global-route repair    -0.491 ns    -1.520 ns    not reached
   setup TNS after global-route repair    -22.47 ns    -45.68 ns    not reached
   hold at global route, slow corner      +0.172 ns    +0.140 ns    not reached
   rx_clk worst at global route           +2.767 ns    +0.362 ns    not reached
   rx_clk wire of 20 paths at global rt.  7,358 um     3,852 um     not reached
   add_clk worst at global route          +1.506 ns    +0.457 ns    not reached
   add_clk wire of 20 paths at global rt. 4,882 um     5,760 um     not reached
   ====================================== ============ ============ ============

The worst setup paths after the tree are the scheduler's in both runs without
timing (``u_core.u_sched.table_rdata[10]`` in the guided run). The guided
global route ran three rounds of 30 iterations, each ending by dropping the
non-default rules of the scheduler's clock nets:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_core.u_sched.g_entry\[32\].u_entry.bank_clk

Between 5,100 and 6,200 global-route cells still overflowed at each report.
Of the 5,163 in the last one, 2,791 lay north of the lower processor row,
1,628 beside and over the data memories, 649 between the band and the
processor, and 95 in the band itself. The congestion was where the rest of
the design had been pressed together, not among the line paths. The run was stopped there. A second global route of its tree
database, with every non-default rule removed and the overflow allowed, was
stopped at its 25th iteration, still overflowing, to leave time for the next whole run.

4. Decision
===========

The regions do what they are told, but they do not pay. On the tree database
the guided line paths gained about 0.5 ns of slack, yet the nets of their 20
worst paths were 26% (receive) and 48% (transmit) longer than without
regions, over more nets (63 against 46, and 76 against 63). The line paths also have several nanoseconds of slack in
``route-07``. The regions took 956,000 um2 from the rest of the design during
global placement. The scheduler and the processor were packed into what
remained, total wire grew by 15%, setup after the tree lost 0.3 ns, hold
failed at the tree, and global routing did not converge.

The flow stays without regions (``TOHP_PLACE_GUIDES`` defaults to 0). The
larger effect in this comparison is timing-driven placement itself. Without
it the control run was 1.0 ns worse at global route than ``route-07``, so any
later guide must keep that mode. A guide for the scheduler alone, or soft
blockages over the band that leave its area to the line paths, would be the
next trial. Either must leave the top level at the density it has today.

5. Failed or unchecked
======================

The guided database was never globally routed to the end, so its overflow,
wire length and slack at global route are missing, and the line paths are
compared on placement estimates only. The three runs used different thread
counts (12, 1 and 2). Paths to the ``drop_clk`` and ``tx_clk`` outputs were
not found under those clock names by the script and are not in the table.
A few nets per clock have no global-route length in the listing, mostly pad
nets, and count as zero (up to 23 of the transmit nets). One receive path in
``route-07`` and in the guided run was skipped on an STA-2204 message. The
``route-07`` figures are from its global-route stage, after which that run was
stopped (``route-08.rst``).
Whether detailed placement and the tree keep cells out of an inclusive region
was not checked, because the regions are removed before them.
