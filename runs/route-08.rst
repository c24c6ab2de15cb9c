.. ----------------------------------------------------------------------------
.. route-08.rst : the chip after the route-06 fixes, routed and signed off
.. ----------------------------------------------------------------------------

====================================================
Run route-08: Route-06 Fixes, One Whole Sign-off Run
====================================================

1. Setup
========

``make signoff RECORD=--record`` ran from a clean clone of commit 5b1b3e0
at twelve threads, with no stage repeated. Against ``route-06`` the run
carries the fixes of that run's misses:

* each LOP level leaves ``rx_pointer`` from a register on the receive stage
  clock (RTL, commit fbcf0b5);
* the scan-input delay cells are held only after ``global_connect``;
* the repair hook in the router's session reads slack and the electrical
  misses of core pins on a written copy of the routed database, in a process
  of its own, and a repair round reads that process's parasitics, so the
  session is never extracted (commit ec9fdd1);
* the hook also runs a round on a capacitance or slew miss at a core pin;
* design-rule repair keeps a capacitance margin of 20% (``CAP_MARGIN``);
* a clock leaf net whose registers span more than 400 um is cut across its
  longer side, and each further part gets a ``buf_8`` beside it, driven from
  the leaf buffer's own input net.

The run before it, ``route-07`` (commit ec9fdd1), cut the leaves at 300 um
and gave each part a copy of the leaf buffer, which was ``buf_16`` on most
leaves. It added 717 buffers and 32,392 um2, and its global route read
861,904 um2 of standard cells, about a point of utilization over the
specification's 52%. It was stopped after its global route, and commit
5b1b3e0 set the span to 400 um and the part buffer to ``buf_8``:

.. code-block:: text

   route-07   clock tree: 717 leaf buffers added for span
   route-08   clock tree: 366 leaf buffers added for span

Stage times from the flow's logs:

.. code-block:: text

   synthesis 0:45   floorplan 0:56   placement 7:48   clock tree 4:03
   global route 22:23   detailed route, antenna rounds and repair hook 1:48:55

The final report took about seven minutes. The machine was shut down while
the sign-off run was still going, and the run's folder and logs were lost
with it, so the later stage times are not known.

2. Routing and the repair hook
==============================

Detailed routing ended with no marker in its ninth pass, and two antenna
rounds (32 and 1 diodes) routed clean. The hook then read the written copy:

.. code-block:: text

   eco: before setup 0.754 hold -0.049, 4 electrical misses at core pins
   eco check: electrical miss (max capacitance) place11490/X   0.30  0.32  -0.02
   eco check: electrical miss (max capacitance) _24166_/X      0.30  0.31  -0.01
   eco check: electrical miss (max capacitance) place11497/X   0.30  0.31  -0.01
   eco check: electrical miss (max capacitance) place15607/X   0.30  0.30  -0.00

The round read the copy's parasitics, repaired design rules and timing,
placed 43 new or resized cells and routed 40 nets again in the session:

.. code-block:: text

   [INFO RSZ-0035] Found 16 fanout violations.
   [INFO RSZ-0036] Found 23 capacitance violations.
   [INFO RSZ-0038] Inserted 18 buffers in 39 nets.
   [INFO RSZ-0046] Found 37 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   eco: round1 setup 0.753 hold 0.051, 5 electrical misses at core pins
   eco check: electrical miss (max slew) u_core.u_cpu.imem1.u_macro/A_DIN[7]  0.60  1.42  -0.83
   eco: 0 router markers

Hold was repaired, but the four capacitance misses stayed, and the design
repair added a new slew miss. In the router's session the design repair
does not use the parasitics read from the copy:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

On wire-load models the four outputs are far under their limit, and the 18
``buf_1`` buffers that it put on nets over the fanout limit (a count that
takes in the antenna diodes, which sign-off leaves aside) drive long wires.
One of them, ``fanout18245``, drives ``A_DIN[7]`` of ``imem1``, five
scheduler registers and two buffers from 100 um below the macro, whose pins
face north. A trial on this run's routed database with the copy's
parasitics read gave the same result: ``repair_design`` found 25
capacitance misses on its own model and left the four real ones.

Commit 410626a (after this run) drops the design repair from the round and
sizes up the driver of each miss that the copy's check lists, two steps of
drive where the library has them. On this run's routed database, with its
extraction read and no new routing, that sized ``_24166_`` to ``a21o_2`` and
``place11490``, ``place11497``, ``place15607`` and ``fanout18245`` to
``buf_4``, and no slew or capacitance miss at a core pin remained. It is not
yet in a routed run.

The router's patches stayed: the routed database holds 71,078 patch
rectangles, where ``route-06``'s held none.

3. Timing: flow against sign-off
================================

.. table::

   ==================================== ============ ============ ==========================================
   Slow corner, ``func``                Setup WNS    Hold WNS     Source
   ==================================== ============ ============ ==========================================
   global route, after repair           -0.517 ns    -0.364 ns    flow metrics, both corners, fitted RC
   repair hook, before its round        +0.754 ns    -0.049 ns    written copy, sign-off's extraction
   repair hook, after its round         +0.753 ns    +0.051 ns    written copy, sign-off's extraction
   flow's final report, own extraction  +0.753 ns    +0.051 ns    ``flow/finish/final_timing.tcl``
   sign-off                             passed       passed       ``slack``, 60 of 60 (figures lost)
   ==================================== ============ ============ ==========================================

The hold figure at global route (-0.364 ns, fast corner) is at the BIST
read enables of ``rf1``, where the SRAM's hold time grows with the clock
slew that the global-route estimate gives its clock pin (0.523 ns against
0.214 ns with placement parasitics). The estimate is about 1.3 ns
pessimistic in setup, as in ``route-06``.

4. Area
=======

``tests/area_classes.tcl`` on this run's databases:

.. table::

   ================================ ========== ========== ========== ==========
   Class (um2)                      3_place    4_cts      5_1_grt    6_final
   ================================ ========== ========== ========== ==========
   logic from synthesis             150,056    150,165    150,310    150,310
   flops and latches                495,364    495,371    495,373    495,373
   clock tree buffers and gates     463        93,071     93,071     93,071
   hold buffers                     0          8,018      8,377      8,785
   repair buffers                   62,619     62,791     64,451     64,582
   spare cells                      11,736     11,736     11,736     11,736
   tie cells                        6,038      6,038      6,038      6,038
   antenna diodes                   0          0          1,061      1,246
   scan cells of the flow           0          501        501        501
   total                            726,275    827,691    830,919    831,643
   ================================ ========== ========== ========== ==========

The leaf cut takes 8,633 um2 of the tree's 93,071 (366 ``buf_8``). The
capacitance margin added about 1,000 um2 at placement.

5. Sign-off
===========

The sign-off run had not ended when the machine was shut down, and its
folder was lost, so there is no verdict. These results were read from its
output while it ran:

.. code-block:: text

   PASS   design, size, structure, bench (17 of 17), placement, antenna,
          crossings (10 of 10), equiv, coverage, parasitics, corners,
          slack (60 of 60), power, grid (11 of 11), exceptions,
          clocks (27 of 27), constrained, sdc, macros
   OPEN   electrical (16 of 28)
          slow: slew imem1 A_DIN[7] 1.421 ns against 0.5952 ns;
                capacitance at 4 pins, worst place11490/X 319 fF, _24166_/X 312.9 fF
          typ:  worst slew 0.8452 ns against 0.476 ns
          fast: worst slew 0.4996 ns against 0.38 ns
          the same in shift and bist
   not seen   ir, routing, lvs, drc, mutants, gatesim, rtl, goals

Against ``route-06``, crossings, grid, clock slew at the typical corner
(``clocks``) and the routing patches (seen only as the flow's count above)
were fixed, and electrical stayed open at other pins. The run's
``signoff/pending`` held one row, for ``electrical``.

The project's own scripts, beside the sign-off run, all passed:

.. code-block:: text

   utilization        52.7 %   (limits 51 to 53 %)
   spares             49 groups, 1.43 % of the cell area, farthest cell 175.7 um
   signal layers      36,359 nets, no signal wire above Metal5 outside a pad
   scan shift         3,745 flush cycles, 4,980 captured bits, 0 errors
   four-state         passed
   BIST               bist_done at cycle 5,160 (limit 5,189), bist_fail 0
   standby power      10.8 % of full load
   long runs          passed

6. Causes and next steps
========================

The electrical misses are the repair round's own (section 2): the design
repair in the router's session works on wire-load models, so it saw none of
the four capacitance misses and put a ``buf_1`` on ``imem1``'s data input.
Commit 410626a sizes up the listed drivers in the round instead; the next
whole run (``route-09``) is the first routed run with it.
