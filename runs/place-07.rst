.. ----------------------------------------------------------------------------
.. place-07.rst : placement estimate and unit placement, release 2.0
.. ----------------------------------------------------------------------------

=====================================================
Run place-07: Placement Estimate and Unit Placement
=====================================================

1. Setup
========

Release 2.0 allows at most 40,000 um2 of repair and hold buffers after the
global-route repair, at most 770,000 um2 of standard cells and at least
+0.40 ns of setup at the slow corner. ``route-09`` carried 62,619 um2 of
repair buffers at placement, 64,451 + 8,377 um2 at global route and 831,313
um2 of cells on the final chip.

All trials started from one synthesis and floorplan of commit 11170a5
(variant ``p0``, core 1,683.84 x 1,685.88 um). Each trial copied them and
ran the later stages with the flow's ``do-`` targets and ``NUM_CORES=2``,
for example:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/place \
        FLOW_VARIANT=p1 NUM_CORES=2 do-place do-cts do-grt

Slack at placement was read in one slow-corner session on ``3_place.odb``
with the placement estimate and ideal clocks, and at global route on
``5_1_grt.odb`` with the global-route estimate and propagated clocks. Area is
``tests/area_classes.tcl``. The clock tree hook was used as it stood in the
working tree.

2. Cause of place-06
====================

``place-06`` was repeated on ``p0``'s floorplan (variant ``pf``, the six
regions of the former guide hook, timing-driven placement on). The global
placer took the six boxes from the rest of the design, as in ``place-06``:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       1761234.451 um^2    (p0: 828168.365)
   [INFO RSZ-0038] Inserted 4540 buffers in 854 nets.
   [CRITICAL RSZ-2008] buffering pin _34253_/Y: wire step options empty

The same state was rebuilt in a session of its own (regions, global placement
to an overflow of 0.6, design repair) and the buffering step was called on
that pin alone. It stopped with RSZ-2008 with the regions in place, and again
after the regions and groups had been deleted. The fault therefore lies in
the positions, not in a legality check of the region. The pin's buffer tree
ends on 27 cells of the receive capture group, and most of them stand on the
left edge of the group's box at x = 1,547.63 um, ten of them on exactly one
point, with 266 cells of the design sharing a location. A group's cells that
are pulled toward logic outside their box are held on its edge, so they pile
up there. The buffering step finds no wire length between loads on one point,
and the timing-driven placer stops.

The cause of ``place-06`` is thus twofold. Every region is a fence for all
other cells, which were packed into what remained, and a region piles its
own cells on its edge, which stops timing-driven placement. The run then went
without timing, and the cell area grew.

3. Placement estimate
=====================

The placement stages estimate every signal net with one capacitance per
micron, the platform's value times 1.50 (``flow/route/parasitics.tcl``).
``route-09``'s ``3_place.odb`` was estimated with that file and compared net
by net with sign-off's slow-corner extraction of ``route-09``
(``flow/measure/estimate_gap.py caps``). The 33,141 signal nets present in
both are binned by their extracted capacitance:

.. code-block:: text

   nets                                   count   estimate  extracted   ratio  median
   signal, extracted under 20 fF          27724   239.23pF   148.64pF   1.609   1.582
   signal, extracted 20 to 100 fF          4529   293.26pF   186.95pF   1.569   1.548
   signal, extracted over 100 fF            888   166.10pF   141.08pF   1.177   1.321

One factor cannot fit both ends, because long nets carry detours round the
macros that a Steiner tree does not see, and the 26 nets over 300 fF already
read 0.887 of their extraction. The signal factor for placement is now the
lowest at which the nets over 100 fF together read no lighter than the
extraction: 1.50 / 1.177 = 1.274, set to 1.28. The clock factor stays at
1.50, so the tree builder sees what it saw before, and global route and later
stages keep their own layer RC (factor 1.34). The same database with the new
file:

.. code-block:: text

   nets                                   count   estimate  extracted   ratio  median
   signal, extracted under 20 fF          27724   204.14pF   148.64pF   1.373   1.350
   signal, extracted 20 to 100 fF          4529   250.25pF   186.95pF   1.339   1.321
   signal, extracted over 100 fF            888   141.74pF   141.08pF   1.005   1.127

Nets under 100 fF still read about 1.34 times heavy, since a lower factor
would make the long nets read light. The nets over 300 fF read 0.757 of
their extraction (0.887 before). Most of them are driven by repair buffers.
``CAP_MARGIN`` stays at 20%.

4. Unit placement
=================

The picture shows trial ``p1`` after detailed placement, with the processor's
registers in red and the line paths' registers in green
(``flow/picture.tcl``, ``flow/picture.py``).

.. image:: place-07.png

The timing-driven placer already puts the units where the specification's
table puts them, except two. The register medians of ``p1`` are listed
below.

.. table::

   ============ ======= ============= ============= ==========================================
   Unit         Flops   x median (um) y median (um) Place
   ============ ======= ============= ============= ==========================================
   cpu          790     1,210         1,867         pipeline channel and east end of rf1
   sched        3,139   799           1,308         west middle, below imem1 and rf1
   rx_framer    393     1,361         877           band above the buffers, centre
   rx_pointer   1,019   1,607         1,005         band, east
   rx_capture   263     1,833         805           band, above ohb_rx
   tx_add       601     1,873         1,652         east corridor, beside the add bus pads
   tx_pointer   468     1,058         850           band, west
   tx_framer    279     784           835           band, above ohb_tx
   ============ ======= ============= ============= ==========================================

The scheduler holds 3,139 flops (124 entries), 40% of all flops. Its flops
alone take about 199,000 um2, which needs 443,000 um2 at the placement
density of 0.45, while the east corridor has about 322,000 um2. It therefore
takes the free area in the west middle. The receive framer is drawn toward
the receive pointer. The line paths keep +1.89 ns (``add_clk``) and +1.94 ns
(``rx_clk``) at global route in ``p1``. Of the 444 repaired nets with at most
8 loads and a span over 400 um (6,000 um2 of buffers), 153 join only
processor registers and 17 (298 um2) touch a line path's register, so moving
the line paths would gain little.

Two changes without regions were tried. With ``GPL_KEEP_OVERFLOW=0.3`` (trial
``p2``) the design repair at overflow 0.63 was discarded, but the repair at
overflow 0.19 inserted 4,938 buffers, more than both rounds of ``p1``
together. Seeds (trial ``p3``) started each processor and line-path cell at a
random point of its area (pipeline channel, band strips) after the stock
initial placement, and global placement skipped its own
(``-skip_initial_place``). The units ended within about 50 um of their places
in ``p1``, with the receive framer at x = 1,343 um against its seed area of
365 to 786 um, so the seeds are lost in the first iterations.

The macros stay where they are. All eight pin edges already face their
logic, and the data memories cannot move up toward the pipeline channel
without closing the 200 um corridor beside ``rf0`` and ``rf1``. The region
hook (``flow/place/guides.tcl``) and its cleanup after global placement are
removed.

5. Results
==========

The table compares the trials, all from ``p0``'s netlist. Slack at placement
uses each trial's own factor. Setup and hold after the tree are the flow's
figures at both corners, and global-route slack is the flow's own after its
repair.

.. table::

   ====================================== ========== ========== ========== ========== ==========
   Figure                                 route-09   p0         p1         p2         p3
   ====================================== ========== ========== ========== ========== ==========
   signal factor at placement             1.50       1.50       1.28       1.28       1.28
   other change                                                            keep 0.3   seeds
   repair buffers, 3_place (um2)          62,619     65,806     56,649     63,108     56,294
   standard cells, 3_place (um2)          726,275    729,158    719,838    726,393    719,455
   setup WNS at placement                 not read   -1.521 ns  -1.455 ns  -2.060 ns  -0.768 ns
   setup TNS at placement                 not read   -86.34 ns  -29.15 ns  -119.93 ns -33.22 ns
   setup after the tree and repair        not read   -0.556 ns  -0.056 ns  not run    not run
   hold after the tree and repair         not read   -0.018 ns  +0.013 ns  not run    not run
   global-route overflow                  0          0          0          not run    not run
   global-route wire length (um)          4,117,032  4,148,251  4,127,940  not run    not run
   setup WNS after global-route repair    -0.517 ns  -1.233 ns  -0.580 ns  not run    not run
   setup TNS after global-route repair    -21.53 ns  -80.51 ns  -19.88 ns  not run    not run
   repair buffers, 5_1_grt (um2)          64,451     68,225     59,208     not run    not run
   hold buffers, 5_1_grt (um2)            8,377      8,295      8,393      not run    not run
   repair and hold, 5_1_grt (um2)         72,828     76,520     67,601     not run    not run
   clock tree, 5_1_grt (um2)              93,071     92,282     92,195     not run    not run
   standard cells, 5_1_grt (um2)          830,919    833,991    824,589    not run    not run
   ====================================== ========== ========== ========== ========== ==========

A placement with the settings as committed, without any override on the
command line, gave ``p1``'s placement figures to the square micron. The
corrected estimate saves about 9,000 um2 of repair buffers at placement
and at global route, and ``p1`` reaches global route at about ``route-09``'s
slack. The worst endpoints of ``p1`` at global route are the byte masks of
both data memories (``x_b_replace`` to ``dmem1`` ``A_BM[31]``, -0.580 ns),
then ``abort_pc`` and ``m_result``. On the global-route estimate, which reads
nets over 100 fF within 8% of the extraction, ``p1`` has one capacitance miss
at a core pin (``fanout16399/X``, 330 fF against 300 fF) and ``p0`` one at the
limit (``u_cpu.done``, 300 fF), besides fanout counts that take in antenna
diodes.

The repair target is not reached by placement settings. In ``p1`` at global
route, 502 nets have more than 8 loads, and Liberty's fanout limit of 8 needs
at least 4,075 buffers on them, which is 29,575 um2 in ``buf_1``. The scan
enable (7,822 loads) and the four domain resets (7,724 loads) alone need
2,219. Those nets carry 5,095 buffers (41,223 um2), and nets with at most 8
loads another 1,762 (17,984 um2). With the hold buffers, 40,000 um2 leaves
about 2,000 um2 above that floor. The standard cells at global route come to
824,589 um2, which would be about 782,000 um2 with the tree at its goal of
50,000 um2, still over 770,000 um2.

6. Failed or unchecked
======================

Each setting was placed once. Placement is repeatable, but a small change
of a setting moves the worst slack by up to a nanosecond (factor 1.26 gave
-0.434 ns at placement on the same netlist, 1.28 gave -1.455 ns), so the
slack of ``p0`` against ``p1`` rests on one sample each. ``p2`` and ``p3``
were first run on a netlist synthesized again from RTL being edited in the
working tree, and were repeated on ``p0``'s netlist for the table. The tree
hook was taken as it stood at each run. Whether it changed between the trees
of ``p1`` and ``p0`` was not checked, and the two trees differ by 87 um2.
No trial was routed in detail or signed off, so
setup at sign-off and the electrical check on a routed run are open. The
estimate was measured on ``route-09``'s database only. ORFS's detailed
placement step reads the platform's RC after the flow's file, so its own
report in ``3_detailed_place.rpt`` uses the stock estimate.
