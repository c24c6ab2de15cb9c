.. ----------------------------------------------------------------------------
.. lat-01.rst : register latency trials at global route, and the least latency
.. ----------------------------------------------------------------------------

======================================================
Run lat-01: Register latency trials at global route
======================================================

1. Setup
========

Each trial ran the tree stage and global route at four threads on
``route-15``'s placed database (release 2.0's placement), in a separate
checkout with its own build folder, then read register clock latency with
``tests/clock_latency.sh`` at the slow corner in ``func`` on parasitics
that ``flow/eco/correlate.tcl`` estimated from the global route
(``CORR_STAGE=grt``). Clock power is ``flow/measure/tree_power.sh`` on the
tree-stage database with the activity of ``route-15``'s sign-off run. The
global-route estimate reads later than sign-off's extraction: on
``route-15`` by 0.10 ns (core), 0.19 ns (rx) and 0.44 ns (add) on the
maxima, so trials are compared with each other, not with the targets.

Each trial was judged from the clock paths of each clock's latest register
(pins, cells, places and arrivals, read with a probe session beside the
latency script), and the next trial's change came from them.

2. Trials
=========

.. table::

   ======== ============================================= ===================== ===================== ===================== ========= ==========
   Trial    Change (each trial keeps the ones above it)   core_clk max / mean   rx_clk max / mean     add_clk max / mean    WNS, GRT  Clock pwr
   ======== ============================================= ===================== ===================== ===================== ========= ==========
   route-15 release 2.0's tree                            3.797 / 2.705 ns      3.272 / 2.739 ns      3.718 / 3.213 ns      -0.077    3.994 mW
   lat1     branch points toward the driver, leaves on    2.988 / 2.555         3.088 / 2.681         3.127 / 2.887         +0.013    3.842
            one level, port levels before port
            registers alone
   lat2     leaves below gates sized for 80 ps            2.966 / 2.527         3.083 / 2.699         2.969 / 2.783         +0.014    3.988
   lat3     gates halved where the first level has two    3.011 / 2.437         2.842 / 2.455         3.125 / 2.861         -0.051    not read
            branches
   lat4     the halves sited at their loads at once       3.025 / 2.490         2.861 / 2.556         3.025 / 2.770         -0.056    4.264
   ======== ============================================= ===================== ===================== ===================== ========= ==========

What each change answered, from ``route-15``'s latest registers:

- ``add_clk`` (``tx_add`` slot 1, 3.718 ns): the transmit gate sits at its
  trunk's start by the east pads, and its gated trunk ran 2.2 mm west to the
  centre of its loads before its add-slot branch came 0.6 mm back east; and
  three port levels (``clkbuf_port_*``), put in front of a leaf that also
  drove the add slots' gates, added 0.46 ns to every register below those
  gates. In ``lat1`` an inner node sits at its driver's point brought into
  the box of its branches' ends (no branch goes out and back), and a port
  level drives the early port registers alone.
- ``core_clk`` (scheduler entry 78, 3.797 ns): the entry's 22 registers lie
  on both sides of ``rf1``, and each halving of a part that one leaf could
  not drive added a level: four buffers below the entry's gate, 1.39 ns
  from the gate's output to the register. In ``lat1`` such parts are cut on
  one level, those across an SRAM first.
- Leaves (``lat2``): a ``buf_4`` leaf of eight registers took 0.29 to 0.31
  ns at the slow corner where a ``buf_16`` node of eight loads took 0.20 to
  0.22; leaves below gates are sized for 80 ps (the register taps, which
  run in standby, keep 120 ps).
- ``rx_clk`` (receive framer slot 1, 3.272 ns): the slot gate's 16
  registers took two levels, the first of two branches. In ``lat3`` a gate
  whose tree's first level would have no more than two branches (9 to 16 or
  65 to 128 loads; 37 gates, among them the scheduler table's) gets a copy
  that takes half of its loads. ``lat3`` left the copies at the origin until
  the gates were sited, so the gating checks read before then saw long
  enable wires and five gates stayed off their trunk's start (15 of 269);
  ``lat4`` sites each copy at its loads at once (25 of 269 at the start).

``lat4`` went on to the full run ``route-16`` (commit 56c00e4), whose
sign-off extraction reads maxima of 2.847, 2.743 and 2.651 ns (means 2.268,
2.457, 2.438), against ``route-15``'s 3.696, 3.079 and 3.279
(``route-16.rst``). At global route, against
``route-15`` at global route its maxima are 0.77, 0.41 and 0.69 ns lower
and its means 0.22, 0.18 and 0.44 ns lower, for 0.27 mW more clock power at
the tree stage. Against ``lat2`` it trades 0.06 ns on the core and add
maxima for 0.22 ns on the receive maximum and lower means on all three.

3. Least latency
================

An estimate of the least register latency that the gate structure and the
placement allow sums the clock pad, the trunk buffer at the core edge, the
wire from the pad's core edge to the latest register at the speed of a
repeated ``buf_16`` trunk, less the 400 um that a leaf's span covers, each
gate on the path, and the buffer levels that the fanout of 8 needs below
each gate (``ceil(log8(loads))``, at least one). The delays are read on
``route-15``'s sign-off extraction at the slow corner, on the paths of each
clock's latest register: clock pad to its output 0.43 to 0.46 ns, trunk
buffer at the core edge 0.15 to 0.21 ns, gate clock to gated clock 0.19 to
0.26 ns (0.22 taken), a buffer level 0.18 to 0.28 ns (0.19 taken, the
fastest seen), repeated trunk 0.33 ns/mm (a ``buf_16`` every 530 to 600
um, 0.15 to 0.20 ns a segment). It is an estimate, not a proof: tree levels
can carry more wire than one leaf span, and a level can be faster than the
fastest one seen.

.. table::

   ========== =============================== ========= ========== ======== ========= ========== =========
   Clock      Latest registers (gates above)  Pad+edge  Wire       Gates    Levels    Least      Target
   ========== =============================== ========= ========== ======== ========= ========== =========
   core_clk   scheduler entry 78 (table,      0.66 ns   1.66 mm,   2, 0.44  2+2, 0.76 2.28 ns    2.690 ns
              64 entries a half; entry, 22)             0.42
   rx_clk     receive framer slot 1 (framer,  0.60      2.05 mm,   2, 0.44  3+1, 0.76 2.34       2.306
              about 200 loads; slot, 16 in              0.54
              two halves)
   add_clk    transmit add slot 2 (transmit,  0.59      1.77 mm,   2, 0.44  3+2, 0.95 2.43       2.206
              about 300 loads; slot, 48)                0.45
   ========== =============================== ========= ========== ======== ========= ========== =========

On ``add_clk`` the estimate lies 0.22 ns above the target and on
``rx_clk`` 0.04 ns above it: their latest registers sit below two gates of
the RTL (release 1.3's, kept), 1.8 to 2.1 mm from their clock pad, and the
gate at the top drives 65 to 512 loads, three levels. Reaching those
targets needs fewer gates on the path (RTL) or the transmit and receive
units nearer their clock pads (placement), neither of which these trials
changed. On ``core_clk`` the target lies 0.41 ns above the estimate; what
``route-15`` had over it is the scheduler entries' registers on both sides
of ``rf1`` (wire round the SRAM and the levels it cost) and the table
gate's level of two branches.
