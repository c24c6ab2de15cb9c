.. ----------------------------------------------------------------------------
.. route-17.rst : first layout of the release 2.0 respin
.. ----------------------------------------------------------------------------

==============================================
Run route-17: First layout of the respin
==============================================

1. Setup
========

``make flow-final`` at twelve threads in the working checkout at e1357b4,
from synthesis, with release 2.0's flow scripts; the RTL holds the five
mends of the respin (pointer state at a configuration change, LOP counting
after ITU-T G.783, path overhead and B3 in H3, the slot-start assertion,
the copy after a core reset). Before it the bench passed 17 of 17 items,
the faults 3 of 3 (with the fault patches rebased, 9ef472d), the
clearing-edge monitor and the listed miss ``tx_flip_core_reset_copied``.
An earlier start at 1ab05b2 was stopped at the tree stage when two more
mends followed (e1357b4).

2. Global route
===============

The first global route ended with congestion (GRT-0116), 54 overflows:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          446124        120157           26.93%             0 /  1 /  5
   Metal3          771172        198438           25.73%             2 /  0 / 19
   Metal4          973515        114685           11.78%             1 /  3 / 15
   Metal5         1250432        100845            8.06%             2 /  0 / 15

All 41 congested cells lie in two spots: x 1,483 to 1,519 um, y 1,627 to
1,699 um at the lower right corner of ``rf1``, and x 1,612 to 1,648 um,
y 1,591 to 1,634 um at the upper left corner of ``dmem0``, one or two
tracks over, with horizontal wires of the processor, the scheduler entries'
clock nodes and the abort and capture buses in the band between the two
SRAMs. Cell density there is 19% to 25%, so it is wire through the band,
not placement. Four capacity settings were tried on the same tree database
at six threads (``pre_global_route.tcl`` and ``layers.tcl`` copied beside
each):

.. table::

   ============================== ==========
   Metal2 / Metal3 / Metal5       Overflow
   ============================== ==========
   0.55 / 0.40 / 0.05 (release)   54
   0.55 / 0.35 / 0.05             60
   0.50 / 0.30 / 0.05             4 (Metal5)
   0.50 / 0.25 / 0.05             0
   0.50 / 0.30 / 0.00             0
   ============================== ==========

The last was taken (1715b98), which leaves Metal3 the larger margin for pin
access. The flow's global route at twelve threads gave 0 overflows with it.

3. Route and sign-off
=====================

Detailed routing ended with 0 markers. The routed repair read setup +0.135
ns and hold -0.002 ns on its copy, and after three rounds +0.135 ns and
+0.051 ns. ``make signoff RECORD=--record`` then gave:

.. code-block:: text

   FAIL  crossings    8 of 10 items passed
   FAIL  goals        8 of 9 items passed
   SIGNOFF FAIL tohp (not signed off): 28 passed; failed: crossings, goals

Crossings listed the 24 bits from the held configuration to the new
restart mask (``u_rx_config.cfg_restart``) as unlisted. It is loaded by the
same gated clock as ``cfg_enable`` and ``cfg_au4``, so it joined their
qualified crossing (7fcfd5f); the crossing check passes with it.

The setup goal (+0.40 ns) failed at +0.135 ns on scheduler
``read_select[97]`` to ``next_entry[14]``: ``buf_1`` and ``buf_2`` cells on
nets of 122 to 366 fF with slews up to 1.18 ns. The routed repair stops at
its margin of 0.05 ns and so had left it. It now repeats until the copy
holds +0.45 ns, with the same margin for ``repair_timing`` (62fb9ec).

The next path, ``dmem0`` to ``bist_capture_dmem0[1]`` at +0.356 ns, had
the SRAM's clock pin 0.86 ns after its capture registers (3.109 against
2.248 ns on the flow's extraction). Its tree branch was four nodes deep
under one of fanout two each, because a leaf whose sinks lie on two sides
of an SRAM was cut in two a level at a time until the SRAM pin stood alone.
Such sinks are now cut into leaves below their node at once (639972f). On
the same placement at the tree stage, with placement parasitics, the
``dmem0`` pin moved from 3.679 to 3.352 ns, that path from +0.413 to
+0.740 ns, and the tree from 1,856 to 1,828 buffers.

Sign-off figures of the run, for the record (power in the full-load window
of 764 to 889 us, which this run introduced): power 61.01 mW (clock
network 5.14, sequential 9.76, combinational 3.01, macros 0.67, pads
42.43), IR drop 0.359% (4.31 mV), hold +0.051 ns, cell area 821,711 um2;
DRC, LVS, antenna, routing, electrical, clocks and gatesim passed.

4. Own scripts
==============

.. code-block:: text

   FAIL   utilization      UTILIZATION FAIL 53.7% ... outside 51 to 53%
   OPEN   area_limits      AREA FAIL: repair and hold 85235 um2 over 40000
   FAIL   four_state       FOUR-STATE FAIL: compile error
   STALE  standby_power    STANDBY PASS ratio 14.8%, limit 15%
   FAIL   long_runs        LONG-RUNS FAIL: compile error
   FAIL   antenna_strict   ANTENNA-STRICT FAIL: ... worst net15396 235.5

Icarus refused the named assignment pattern of the H3 queue and then
aborted on a member of an element of its array of packed structs; both
were rewritten (b2ac58f, 29a52e6), with a synthesized netlist and
``1_synth.odb`` byte for byte the same, and the four-state and long runs
pass. The standby ratio now passes, so its pending row left. Utilization
and the strict antenna deck are taken up in ``route-18``. Spare coverage,
signal layers, pad order, scan shift and BIST on the netlist passed. The
run was stopped in its own scripts of the sign-off set.
