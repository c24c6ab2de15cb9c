.. ----------------------------------------------------------------------------
.. tree-01.rst : planned clock tree of release 2.0, tree-stage trials
.. ----------------------------------------------------------------------------

=========================================
Run tree-01: Planned Clock Tree Trials
=========================================

1. Setup
========

Every trial ran the flow's clock tree step alone on ``route-09``'s placed
database (``3_place.odb`` and ``3_place.sdc`` of run ``eco-09``, copied into a
trial folder of its own) at two threads:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/tree \
        FLOW_VARIANT=t12 NUM_CORES=2 SKIP_REPORT_METRICS=1 \
        LAYER_PARASITICS_FILE=build/tree/parasitics_r09.tcl do-4_1_cts

``parasitics_r09.tcl`` is ``flow/route/parasitics.tcl`` as ``route-09`` used
it (signal and clock wire fit 1.50), so that every trial is repaired and
read like ``route-09``. Trial ``t11`` is ``t12`` with the working tree's
placement fit (signal 1.26). Trials ``t1`` to ``t9`` passed their hooks and
``CTS_ARGS`` on the command line, and ``t10`` to ``t12`` ran the committed
settings. A trial named with ``s`` stopped after the tree, before timing
repair. ``t0`` ran ``route-09``'s own scripts and gave every figure below
of ``route-09``'s ``4_cts`` database again.

Each database was read with three measures:

.. code-block:: text

   CHECK_ODB=4_1_cts.odb openroad -exit -no_init tests/area_classes.tcl
   CLOCK_REPORT_ODB=4_1_cts.odb CLOCK_REPORT_CORNER=slow CLOCK_REPORT_RC=build/tree/parasitics_r09.tcl \
       openroad -exit -no_init flow/cts/clock_report.tcl          (also typ)
   flow/measure/tree_power.sh 4_1_cts.odb <eco-09 sign-off>/activity/activity.tcl OUT

``clock_report.tcl`` gives the clock cells by size and depth, the minimum,
mean and maximum register clock latency of each clock and the largest clock
pin slew. With ``CLOCK_REPORT_SPEF`` it reads an extraction instead of the
placement estimate, which gives the latency figure of review finding R31
on ``route-09``. It fails on a database without a built tree (seen on
``3_place.odb``: ``no clock buffer found below the clock pads``, exit 1).
``tree_power.sh`` read ``route-09``'s tree at 10.491 mW against sign-off's
10.48 mW.

2. Route-09's Tree
==================

``route-09``'s clock network holds 3,146 cells of 97,851 um2 (93,071 um2 in
the class of ``area_classes.tcl``, which counts root gates only). Sign-off's
power report on the routed chip, grouped by cell, shows where they go:

.. table::

   ============================================ ====== ========= =========
   Cells                                        Count  Area um2  Power mW
   ============================================ ====== ========= =========
   tree builder's buffers, ``sg13g2_buf_16``    1,437  65,182    5.892
   tree builder's buffers, ``sg13g2_buf_8``     461    10,874    3.501
   leaf copies for span (``clkspan``)           366    8,633     0.098
   dummy loads (``clkload``)                    638    5,174     0.375
   clock gates                                  167    5,151     0.067
   fanout, root, pad, long-wire, forwarding     56     2,519     0.444
   delay cells for branch balance               21     317       0.094
   ============================================ ====== ========= =========

Grouped by the gate above them, the area lies in idle branches and the
power in the line domains:

.. table::

   ============================================ ===== ====== ======= ======== ========
   Branch                                       Gates Sinks  Buffers Area um2 Power mW
   ============================================ ===== ====== ======= ======== ========
   scheduler entries (``g_entry[*]``)           124   2,729  1,241   42,689   0.000
   transmit domain (``u_tx_clock_gate``)        1     1,350  348     8,945    3.475
   receive pointer channel banks                12    432    184     6,800    0.000
   processor (``u_cpu.u_clock_gate``)           1     797    230     6,098    0.531
   receive framer, stage, channel, capture      5     1,207  339     9,620    2.927
   ``core_clk`` without a gate                  0     170    96      2,781    1.604
   ============================================ ===== ====== ======= ======== ========

Four causes follow from the tree as built:

* A scheduler entry's 22 registers lie along the bit columns of its readers,
  over about 500 um. The tree builder gave each entry a ``buf_16`` root,
  four ``buf_16`` leaves of three to six registers, two span copies and two
  dummy loads: about 344 um2 for 22 registers.
* Every buffer above a leaf is a ``buf_16``, whose internal energy is
  0.142 pJ a cycle and input 17 fF, against 0.035 pJ and 3.7 fF of a
  ``buf_4``. The transmit tree has ten buffer levels below its gate, where
  1,350 sinks need four.
* The root gates were moved by the tree builder to the centre of their
  sinks and then clocked straight from their pads, so ``add_clk``'s pad
  drives 1.1 mm of wire to the transmit gate and ``rx_clk``'s pad drives 57
  loads at a slew of 1.15 ns. The processor's gate puts out its clock at
  1.245 ns on the worst path.
* The branches were balanced by delay cells to the latest branch of each
  clock. The worst register of every clock sits behind them: ``core_clk``
  at 3.362 ns through three cells (1.56 ns) in front of the transmit copy's
  gate, ``rx_clk`` and ``add_clk`` through two in front of their
  configuration gates.

3. Plan
=======

Sizes follow from the clock pin slew target of 150 ps at the typical
corner, kept to 120 ps at the placement estimate (0.264 fF/um, about 3 fF a
register pin) for leaves and to 80 ps for cells that drive further buffers.
The loads that keep each cell there, from the library's tables:

.. table::

   ============== ========= ============ =================
   Cell           Leaf load Inner load   Energy a cycle
   ============== ========= ============ =================
   ``buf_4``      100 fF    60 fF        0.035 pJ
   ``buf_8``      200 fF    130 fF       0.071 pJ
   ``buf_16``     400 fF    270 fF       0.142 pJ
   ``slgcp_1``    27 fF                  (the gate)
   ============== ========= ============ =================

A leaf drives at most 8 sinks, the library's fanout limit, within 400 um of
wire span (8 pins and 480 um of wire, about 150 fF, a ``buf_8``). The
structure, in ``flow/cts/clock_gates.tcl`` before the tree builder:

* A root gate whose farthest load lies more than 1.5 mm from the centre of
  its loads is copied, one copy for each part cut where the loads are
  tightest. The transmit gate splits into the framer's band (1,007 sinks)
  and the add port by the east pads (343 sinks), 1.5 mm apart.
* Every gate sits at the centre of its loads, inner gates first, and drives
  one buffer beside it, the root of a tree whose nodes sit at the centres of
  even parts of its sinks. A gate of N sinks gets ceil(log8 N) levels
  wherever they lie. Sink groups too wide for one leaf are cut once more
  while the fanout allows.
* The registers and macros that a pad reaches without a gate hang on tap
  buffers, one for each group of 400 um reach (five on ``core_clk``, three
  on ``rx_clk``, one on ``add_clk``). The tree builder builds only the taps'
  trees, listed as ``-clk_nets``.
* Each pad drives one ``buf_16`` at the core edge in front of it. The trunk
  from there cuts the gates and taps into at most four groups, then eight,
  with a ``buf_16`` at the centre of each group and a repeater every 700 um.

No delay cell or dummy load balances the branches. A branch's depth is set
by its sink count, and the trunk runs straight from the pad to each group.

4. Latency Bound
================

The figure of review finding R31 is the maximum and mean register clock
latency of each clock at the slow corner. ``clock_report.tcl`` read it on
``route-09``'s final database with sign-off's slow extraction; the goal is
20% below the maximum.

.. table::

   ========== ======== ======== ======== ===========
   Clock      Min ns   Mean ns  Max ns   Goal, max
   ========== ======== ======== ======== ===========
   core_clk   2.312    2.677    3.362    2.690 ns
   rx_clk     2.373    2.535    2.883    2.306 ns
   add_clk    2.282    2.432    2.758    2.206 ns
   ========== ======== ======== ======== ===========

The bound is the delay up to a root gate plus the levels its fanout needs,
with the stage delays of ``route-09``'s extracted worst path: 0.60 ns from
the clock port through the pad, 0.15 ns a trunk or tree level, 0.26 ns a
gate. The deepest branch of each clock sets it:

.. table::

   ========== ================================================ =========
   Clock      Deepest branch                                   Bound
   ========== ================================================ =========
   core_clk   pad 0.60, edge, repeater and node 0.45, table    2.37 ns
              gate 0.26, 124 entry gates 3 levels 0.45, entry
              gate 0.26, 22 registers 2 levels 0.30, wire 0.05
   rx_clk     pad 0.60, 2.3 mm of trunk (edge, three           2.47 ns
              repeaters, node) 0.75, evaluation gate 0.26, 12
              bank gates 2 levels 0.30, bank gate 0.26, 36
              registers 2 levels 0.30
   add_clk    pad 0.60, 2.2 mm of trunk (edge and three        2.06 ns
              repeaters) 0.60, gate 0.26, 1,007 registers 4
              levels 0.60
   ========== ================================================ =========

``core_clk`` and ``add_clk`` fall within their goals by this bound.
``rx_clk``'s pad on the west edge lies 2.3 mm from the receive logic, and
the bound meets the goal only if a trunk level on the extraction takes
0.12 ns or less, as the pad's own unbuffered run of ``route-09`` suggests
(0.56 ns beyond the pad for the same distance).

5. Trials
=========

The table gives each trial's change and its figures at the tree stage:
clock class area and hold buffer area from ``area_classes.tcl``, clock power
from ``tree_power.sh`` (with the calibration in force at the end of the
work), and the maximum register latency of each clock at the slow corner on
the placement estimate. Setup is the flow's worst slack after its repair
and legalisation, with both corners.

.. table::

   ====== ================================================ ======== ======= ===== ======================= ========
   Trial  Change                                           Clock    Hold    Power Max latency ns          Setup
                                                           um2      um2     mW    core / rx / add         ns
   ====== ================================================ ======== ======= ===== ======================= ========
   t0     ``route-09``'s scripts                           93,071   8,018   10.49 4.246 / 4.538 / 3.686   -0.012
   t1     gates at their loads, root gates split at 1 mm,  44,017           5.88  4.631 / 3.849 / 4.945   stopped
          ``buf_4`` and ``buf_8`` only, no delay cells or
          dummy loads
   t2s    register banks built by hand                     38,001                 4.733 / 3.803 / 3.849
   t3s    own trunks from the pads, register taps,         38,522           6.29  3.894 / 3.576 / 3.471
          tree builder on listed nets only
   t4s    trunk cut at the edge buffer, bank roots sized   42,040                 3.588 / 3.288 / 3.514
   t5s    every gated branch by even parts                 37,253           5.76  3.686 / 3.266 / 2.919
   t6     inner nodes at 80 ps, repeaters every 700 um     37,164   6,483   5.64  3.532 / 3.131 / 2.744   -0.077
   t7     root gates split at 1.5 mm                       37,366   7,969   5.65  3.393 / 3.131 / 2.744   +0.036
   t8     leaves cut by span first                         40,855   7,283   6.26  3.485 / 3.185 / 2.840   +0.039
   t12    t7 with wide leaves split, forwarded clocks      37,520   7,985   5.67  3.393 / 3.131 / 2.749   +0.036
          beside their leaf
   ====== ================================================ ======== ======= ===== ======================= ========

``t1`` kept the tree builder for every net. Its repair stopped at
-0.815 ns setup with 284 endpoints failing, and the trial was ended: with
no buffer beside them the gates drove their whole trees and reached slews
of 1.0 to 1.6 ns, and the pads' nets wandered through the tree builder's
levels (1.9 ns from the pad to the scheduler's table gate).

``t2s``'s first run gave the hand-built banks to ``set_cts_config
-skip_nets`` by their gate nets alone, and the tree builder built 835 nets
below them (78,395 um2). Listing every net of the banks stopped it, but the
tree builder's own levels above the gates still zigzagged, which ``t3s``
ended with trunks of its own.

``t6`` split the processor's gate (1.38 mm reach) and its halves lost
setup on the paths between them: ``x_b_replace`` to ``abort_cause[1]``
read -0.077 ns with launch and capture under different copies. ``t7`` keeps
the processor whole and meets setup as ``route-09`` did. ``t7`` left one
leaf of the BIST engine's widespread registers at a slow-corner slew of
394 ps, and ``t8`` cut every leaf by span first, which added 380 leaves and
0.6 mW. ``t12`` cuts only a leaf whose load a ``buf_16`` cannot drive. It
also drives each forwarded clock pad from a ``buf_8`` beside the leaf of
its bus registers: in ``t8`` the pad on a ``buf_4`` leaf gave those
registers 347 ps.

``t11`` (``t12`` with the working tree's placement fit) gave the same tree,
setup +0.058 ns and 8,410 um2 of hold buffers.

6. Before and After
===================

The table compares ``route-09``'s tree (``t0``) with the committed settings
(``t12``) at the tree stage.

.. table::

   ============================================= ================ ================
   Figure                                        ``route-09``     ``t12``
   ============================================= ================ ================
   clock tree buffers and gates (class)          93,071 um2       37,520 um2
   clock network cells, all gates in             3,146, 97,851    1,881, 42,208
                                                 um2              um2
   ``buf_16`` / ``buf_8`` / ``buf_4``            1,506 / 868 / 0  234 / 545 / 934
   clock power, tree-stage measure               10.49 mW         5.67 mW
   standard-cell power, same measure             26.19 mW         21.30 mW
   core_clk latency, mean / max, slow            3.525 / 4.246    2.919 / 3.393
   rx_clk latency, mean / max, slow              4.238 / 4.538    2.751 / 3.131
   add_clk latency, mean / max, slow             3.448 / 3.686    2.396 / 2.749
   clock pin slew, typical, largest              340 ps (macro)   146 ps
   setup before repair, WNS                      -3.096 ns        -2.459 ns
   hold before repair, WNS                       -2.885 ns        -1.155 ns
   hold buffers inserted, hold class area        383, 8,018 um2   381, 7,985 um2
   setup after repair and legalising             -0.012 ns        +0.036 ns
   cell area (``area_classes.tcl``)              827,691 um2      772,011 um2
   ============================================= ================ ================

With the clock nets at Metal4's fitted RC instead of the placement
estimate, the maxima read 4.006, 3.937 and 3.348 ns on ``route-09`` and
3.059, 2.757 and 2.426 ns on ``t12``. Scaled by ``route-09``'s ratio of
extraction to each estimate, ``t12`` would read 2.57 to 2.69 ns on
``core_clk``, 1.99 to 2.02 ns on ``rx_clk`` and 2.00 to 2.06 ns on
``add_clk`` on sign-off's extraction, against goals of 2.690, 2.306 and
2.206 ns.

7. Not Checked
==============

The trials ran on ``route-09``'s netlist and placement. A netlist with more
clock gates was not tried here. Nothing was routed, so sign-off's clock
power, latency, clock pin slew, port register skew, setup (goal +0.40 ns)
and hold were not read on the new tree. ``core_clk``'s maximum latency sits
at its goal by the scaled estimates, and the typical clock pin slew reaches
146 ps on the placement estimate at a receive channel bank's leaf, which the
estimate reads about twice as heavy as sign-off extracts. The forwarded
buses keep their six delay cells, whose margin was set on ``route-09``'s
tree and was not timed here. Equivalence with the transmit gate's copy was
not run. One early trial was started at four threads, against the two
allowed at the time, and stopped in its hook within seconds.
