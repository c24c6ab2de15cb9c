.. ----------------------------------------------------------------------------
.. fill-01.rst : timing of release 1.1 with the metal fill's coupling
.. ----------------------------------------------------------------------------

=====================================================
Run fill-01: Timing With the Metal Fill's Coupling
=====================================================

1. Method
=========

The metal fill of ``flow/finish/fill.py`` is drawn into the GDS after
sign-off has extracted the routed database, so sign-off's SPEF leaves it
out. Each fill box keeps its clearance (0.3 um on Metal1, 0.2 um on Metal2
to Metal5) plus half the gap of its pass from the shapes of its own layer,
which is at least 0.45 um on Metal2 to Metal5. The fill lies anywhere above
and below a wire. The review table's R22 asks for hold and setup at every
endpoint with the fill's coupling in, beside sign-off's figures, and the
plan's section 16 sets the hold target of release 1.2 at +20 ps on both.

``flow/eco/fill_timing.sh RESULTS PARASITICS GDS WORK`` ran on
``route-09``'s results, sign-off's parasitics and the sealed and filled GDS
of release 1.1. It builds three extractions and times each of them in every
mode at the slow and fast corners.

- Sign-off's SPEF, as sign-off read it.
- The extraction with the fill. The fill boxes are read from the GDS
  (714,058 boxes on Metal1 to TopMetal2) and put into a copy of the routed
  database as the wires of one grounded special net. OpenRCX then extracts
  with sign-off's settings, rules file and via resistances, and sees the
  fill as it sees the power grid. Run without the fill, the same script
  writes sign-off's own SPEF, byte for byte apart from the date line, and
  the driver stops if it does not. Capacitance is scaled by 1.12 at the slow
  corner and 0.88 at the fast one, as sign-off scales its own.
- A bound from geometry (``flow/eco/fill_caps.py bound``), added to
  sign-off's SPEF as a grounded capacitor on each net, spread over the
  net's grounded nodes in proportion to their own capacitance.

The fill is taken as grounded in both. Floating fill adds less capacitance
to ground, and it couples neighbouring signal nets instead, which neither
extraction shows. Where the fill lies between two signal wires, the
extractor drops their coupling (397,522 coupling capacitors without fill,
340,112 with it), and the timing keeps that.

``flow/eco/fill_timing.tcl`` times one mode and corner as sign-off's own
timing script does: the same Liberty files, the routed database, the
repository's ``tohp.sdc`` read from the project's root with the mode's
variables, propagated clocks, OCV, recovery, removal and gating checks, and
the SPEF read after the SDC. It writes the slack of every endpoint with its
start point, the launch register's clock arrival and the capture clock's
arrival.

2. Capacitance values
=====================

The extraction uses the kit's OpenRCX rules (``IHP_rcx_patterns.rules`` in
the PDK's LibreLane folder, the same file as the flow platform's), which
sign-off uses. The bound uses the nominal section of the kit's Magic
extraction deck (``ihp-sg13g2-extract.tech``). It adds, per net:

- coupling to fill on the wire's own layer within 2 um, from each facing
  length at spacing s, as a / (s + b);
- area capacitance to fill on the two layers above and below, where no
  shape or fill of a layer in between covers it (Metal1 sees GatPoly fill
  below, Metal5 sees TopMetal1 and TopMetal2 fill above);
- fringe from every wire edge that lies within 0.5 um of fill on the next
  layer up or down, at the larger of the deck's two values for that pair.

The values for each wire layer are listed below (aF/um and aF/um2; next
layer down for Metal1 is GatPoly, next layer up for Metal5 is TopMetal1).

.. table::

   ========= ======== ======== ================= ================= =============== ===============
   Layer     a        b (um)   area, next down   area, next up     fringe, down    fringe, up
   ========= ======== ======== ================= ================= =============== ===============
   Metal1    28.735   -0.057   78.653            67.225            49.378          49.543
   Metal2    40.981   -0.033   67.225            67.225            49.543          49.537
   Metal3    37.679   -0.045   67.225            67.225            49.537          49.537
   Metal4    49.526   0.004    67.225            67.225            49.537          49.517
   Metal5    53.129   0.021    67.225            42.708            49.517          65.859
   ========= ======== ======== ================= ================= =============== ===============

The bound counts each edge's fringe and sidewall as if nothing else
surrounded it, and it does not take back the capacitance to the substrate
or to other wires that the fill replaces. It is therefore far above the
extraction, 7.4 times over the chip. It is a check on the extraction's
order, not a timing figure.

3. Sign-off reproduced
======================

On sign-off's SPEF the script reads every endpoint's slack as sign-off's
own ``sta.tsv`` of ``route-09`` does. The largest difference over all
endpoints is shown below.

.. table::

   ====== ================ =========== =========== =========== =========== =========== ==========
   Mode   Corner           Setup       Sign-off    Hold        Sign-off    Endpoints   Max diff.
   ====== ================ =========== =========== =========== =========== =========== ==========
   func   slow_1p08V_125C  +0.752 ns   +0.752 ns   +0.129 ns   +0.129 ns   49,027      0.000 ps
   func   fast_1p32V_m40C  +4.348 ns   +4.348 ns   +0.001 ns   +0.001 ns   49,027      0.000 ps
   shift  slow_1p08V_125C  +1.826 ns   +1.826 ns   +0.129 ns   +0.129 ns   41,238      0.000 ps
   shift  fast_1p32V_m40C  +5.750 ns   +5.750 ns   +0.001 ns   +0.001 ns   41,238      0.000 ps
   bist   slow_1p08V_125C  +0.752 ns   +0.752 ns   +0.129 ns   +0.129 ns   49,027      0.000 ps
   bist   fast_1p32V_m40C  +4.348 ns   +4.348 ns   +0.001 ns   +0.001 ns   49,027      0.000 ps
   ====== ================ =========== =========== =========== =========== =========== ==========

4. Added capacitance
====================

Over the 36,327 nets of the SPEF, against 524.0 pF of nominal capacitance
without fill, the fill adds:

.. table::

   ==================== ============ ============ ============= =============
   Extraction           All nets     Clock nets   Median share  95th pct.
   ==================== ============ ============ ============= =============
   with fill (OpenRCX)  55.6 pF      8.75 pF      7.9%          28.0%
   bound (Magic deck)   409.7 pF     63.5 pF      66.7%         157.7%
   ==================== ============ ============ ============= =============

A few nets of the worst hold paths and the largest clock nets, nominal (fF):

.. table::

   ==================================================== ======== ======== ======== ======== ======== ========
   Net                                                  Own      OpenRCX  Bound    lateral  area     fringe
   ==================================================== ======== ======== ======== ======== ======== ========
   ``clkpad_core_clk_in_0_net`` (capture branch)        170.93   +52.33   +285.41  102.03   13.30    170.09
   ``clkpad_core_clk_in_1_net`` (launch branch)         120.00   +27.03   +159.54  40.47    8.61     110.46
   ``clknet_0_u_core.u_ohb_tx_copy.copy_clk``           44.21    +13.96   +76.77   16.94    4.04     55.79
   ``clknet_5_2__leaf_u_core.u_io_fabric.fabric_clk``   15.29    +2.29    +15.83   5.08     0.47     10.29
   ``u_core.store_addr[2]``                             37.97    +6.62    +41.04   17.79    1.50     21.74
   ``drop_clk_out``                                     310.08   +71.18   +370.26  110.90   18.66    240.71
   ``u_core.io_reg_wdata[8]``                           32.01    +3.06    +22.04   5.64     0.95     15.45
   ==================================================== ======== ======== ======== ======== ======== ========

The bound is five to seven times the extraction on these nets. Its fringe
term is the largest part, and that is where the isolated-edge values of the
Magic deck overstate most.

5. Setup and hold
=================

Worst slack per mode and corner on sign-off's SPEF, with the fill, and on
the bound:

.. table::

   ====== ================ ========= ========= ========= ========= ========= =========
   Mode   Corner           Setup     Setup     Setup     Hold      Hold      Hold
                           sign-off  fill      bound     sign-off  fill      bound
   ====== ================ ========= ========= ========= ========= ========= =========
   func   slow_1p08V_125C  +0.752    +0.612    -1.863    +0.129    +0.149    -0.035
   func   fast_1p32V_m40C  +4.348    +4.258    +3.856    +0.001    +0.020    -0.128
   shift  slow_1p08V_125C  +1.826    +1.803    +1.413    +0.129    +0.149    -0.035
   shift  fast_1p32V_m40C  +5.750    +5.743    +5.419    +0.001    +0.020    -0.128
   bist   slow_1p08V_125C  +0.752    +0.612    -1.863    +0.129    +0.149    -0.035
   bist   fast_1p32V_m40C  +4.348    +4.258    +3.856    +0.001    +0.020    -0.128
   ====== ================ ========= ========= ========= ========= ========= =========

The fill costs 140 ps of setup at the slow corner and improves hold by
19 ps at the fast corner. The worst hold endpoint is the same on both
extractions. With the fill, its launch clock arrives 34.0 ps later and its
capture clock 39.9 ps later, so the skew against the path grows by 6 ps,
while the data path from ``store_addr[2]`` to ``stored[7]`` slows by about
25 ps. The first nets of the two clock branches gain 23% (launch) and 31%
(capture), and the capture branch's extra delay is smaller than what the
five data stages gain together.

On the bound, the worst hold endpoint is a different one (``rf1``
``B_BIST_DIN[30]`` from ``u_test_ctrl.din_value``, -0.128 ns at the fast
corner), and the 14 endpoints below read +0.108 to +0.204 ns. Those figures
rest on the bound's pessimism and are not taken as the chip's.

6. Hold endpoints under +20 ps
==============================

At the slow corner no endpoint is under +20 ps on either extraction. At the
fast corner the same 14 endpoints are under it in func, shift and bist,
with the same figures in each mode. Every capture register is the
endpoint's own flop, clocked by ``core_clk``. Arrivals are in ns, sign-off's
SPEF first and the extraction with fill second.

.. table::

   ============================================ =========================================== ========== ========== =============== ===============
   Endpoint (``u_core.``)                       Launch register (``u_core.``)               Hold       Hold       Launch clock    Capture clock
                                                                                            sign-off   fill
   ============================================ =========================================== ========== ========== =============== ===============
   ``u_ohb_tx_copy.stored[7]/D``                ``u_io_fabric.store_addr[2]``               +0.0010    +0.0200    0.900 / 0.934   1.424 / 1.464
   ``u_ohb_tx_copy.stored[21]/D``               ``u_io_fabric.store_addr[2]``               +0.0015    +0.0207    0.900 / 0.934   1.425 / 1.465
   ``u_ohb_tx_copy.stored[13]/D``               ``u_io_fabric.store_addr[2]``               +0.0040    +0.0214    0.900 / 0.934   1.425 / 1.465
   ``u_ohb_tx_copy.stored[5]/D``                ``u_io_fabric.store_addr[2]``               +0.0046    +0.0234    0.900 / 0.934   1.424 / 1.464
   ``u_ohb_tx_copy.stored[4]/D``                ``u_io_fabric.store_addr[2]``               +0.0061    +0.0253    0.900 / 0.934   1.424 / 1.464
   ``u_ohb_tx_copy.stored[12]/D``               ``u_io_fabric.store_addr[2]``               +0.0096    +0.0272    0.900 / 0.934   1.423 / 1.463
   ``u_ohb_tx_copy.stored[22]/D``               ``u_io_fabric.store_addr[2]``               +0.0108    +0.0259    0.900 / 0.934   1.423 / 1.464
   ``u_ohb_tx_copy.stored[20]/D``               ``u_io_fabric.store_addr[2]``               +0.0113    +0.0305    0.900 / 0.934   1.424 / 1.464
   ``u_ohb_tx_copy.stored[14]/D``               ``u_io_fabric.store_addr[2]``               +0.0119    +0.0299    0.900 / 0.934   1.423 / 1.463
   ``u_ohb_tx_copy.state[0]/SCD``               ``u_test_ctrl.ohb_tx_a_capture[23]``        +0.0122    +0.0477    0.911 / 0.957   1.425 / 1.464
   ``u_ohb_tx_copy.stored[15]/D``               ``u_io_fabric.store_addr[2]``               +0.0142    +0.0326    0.900 / 0.934   1.422 / 1.462
   ``u_ohb_tx_copy.stored[26]/D``               ``u_io_fabric.store_addr[0]``               +0.0154    +0.0304    0.900 / 0.934   1.424 / 1.464
   ``u_host_spi.armed/SCD``                     ``u_io_fabric.store_data[13]``              +0.0158    +0.0360    0.899 / 0.932   1.161 / 1.205
   ``u_ohb_tx_copy.stored[6]/D``                ``u_io_fabric.store_addr[2]``               +0.0162    +0.0355    0.900 / 0.934   1.424 / 1.464
   ============================================ =========================================== ========== ========== =============== ===============

The register names drop their ``$_DFFE_PN0P_`` and ``$_DFF_PN0_`` suffixes
here. Release 1.1 misses the +20 ps target at these 14 endpoints on
sign-off's SPEF. With the fill every endpoint reaches it, the worst
(``stored[7]``) by 0.001 ps. Sign-off's SPEF is the one that binds, so the
repair of release 1.2 must be judged there and checked with the fill. The driver ends with the verdict that states this:

.. code-block:: text

   FILL TIMING FAIL: worst setup +0.612 ns, worst hold +0.001 ns on sign-off's
   SPEF and with the drawn fill, 42 hold endpoints under +20 ps

7. Fill clearance
=================

A larger clearance was judged in two ways. The driver deletes every box
that lies closer to its layer's shapes than the raised clearance plus half
its gap. That is a fill which needs no new drawing and keeps every rule,
so its density is a floor for what a new fill can reach. Apart from the
driver, copies of ``fill.py`` with the clearance of Metal1 to Metal5 raised
were run on release 1.1's sealed GDS, and each new GDS went through the
same driver. Those copies stay outside the repository.

Window density is read by the driver over 800 um windows stepped by
400 um from the die's corner, with the last window of each row and column
flush with the far edge, as the kit's density deck steps them. Its die
figures for the drawn fill equal ``fill.py``'s own table. The limits are
35% of the die and 25% of every window on each of Metal1 to Metal5.

.. table::

   =========== ========== ========= ========= ========== ========= ========= =========
   Clearance   Fill       Added     Hold      Setup      Metal2    Metal2    Metal3
   (um)                   (pF)      fast      slow       die       min.      min.
                                                                   window    window
   =========== ========== ========= ========= ========== ========= ========= =========
   none        (sign-off)           +0.001    +0.752
   0.2         drawn      55.6      +0.020    +0.612     37.35%    30.79%    33.32%
   0.3         deleted    18.2      +0.002    +0.715     31.27%    12.77%    15.30%
   0.5         deleted    15.7      +0.001    +0.722     30.59%    11.68%    14.51%
   1.0         deleted    12.8      -0.001    +0.728     29.66%    10.54%    13.64%
   0.3         new fill   47.2      +0.017    +0.636     36.87%    29.42%    29.16%
   0.5         new fill   36.4      +0.011    +0.654     35.49%    24.09%    25.21%
   1.0         new fill   24.8      +0.004    +0.691     33.33%    16.72%    19.40%
   =========== ========== ========= ========= ========== ========= ========= =========

Half of Metal2's boxes are the 1 um passes with a gap of 0.5 um in the
core, placed at exactly 0.45 um from the wires, so even 0.3 um deletes them.
A new fill places most of them again a little farther out. At 0.5 um the
Metal2 window falls under 25% (MFil.h), and at 1.0 um the die density of
Metal2 falls under 35% as well, which ``fill.py`` itself reports as a
failure. Metal1, Metal4, Metal5 and the top metals stay inside their limits
at every clearance.

A larger clearance therefore buys setup back (up to 80 ps at 1.0 um) and
costs hold on the tight endpoints, because the fill's added delay on the
data path is what lifts them. The clearance stays at 0.2 um: 0.3 um costs
3 ps of hold for 24 ps of setup, and larger values break the window rule
on Metal2.

8. Bad input
============

Each bad input stops the driver with an error (exit 2) before any figure is
written:

.. code-block:: text

   $ fill_timing.sh RESULTS missing/parasitics tohp.gds WORK    (no slow SPEF)
   FILL TIMING ERROR: .../missing/parasitics/slow_1p08V_125C.spef not found
   $ fill_timing.sh RESULTS garbled/parasitics tohp.gds WORK    (line 300000 changed)
   FILL TIMING ERROR: FILL CAPS FAIL: .../slow_1p08V_125C.spef:300000: unparsed line: 3 *1:12 *38907:B2
   $ fill_timing.sh RESULTS PARASITICS sealed.gds WORK          (GDS before fill)
   FILL CAPS FAIL: .../sealed.gds has no fill on Metal1 (8/22)

The driver also stops when the extraction without fill differs from
sign-off's SPEF, when its timing of sign-off's SPEF differs from sign-off's
``sta.tsv`` by more than 0.5 ps at any endpoint, when a drawn fill box lies
closer to its layer than ``fill.py`` allows, when a timing report is cut
short or holds an unparsed line, and when two extractions time different
endpoints. None of these was seen failing on a bad input in this run.

9. Run times
============

The whole driver, four clearances and the bound included, took 909 s at
four threads and 1,270 s at two. Its parts at four threads:

.. code-block:: text

   fill boxes, four clearances, density windows      437 s   (4.6 GB peak)
   extraction, without fill and at four clearances   105 s   (about 15 s without fill, 66 s with it)
   bound from geometry                               229 s
   timing, 36 sessions of 15 to 25 s                 128 s

Each trial fill took 80 s and its driver run, without the bound, about
six minutes at two threads.

10. Not done
============

- The fill is grounded in both extractions. Its floating nature, and the
  coupling that it carries between signal nets, are not modelled.
- The kit's OpenRCX rules give coupling only at the minimum spacing, and a
  neighbour farther away counts as capacitance to ground. The fill is seen
  the same way, as sign-off sees any other wire.
- Activ and GatPoly fill are not in the extraction, whose rules start at
  Metal1 over the substrate. Fill over cells also couples to their inner
  nodes, which neither extraction sees.
- The bound is 7.4 times the extraction and does not serve as a timing
  figure. No field solver was run to tell how far the extraction itself is
  from the truth on these patterns.
- The typical corner was not timed.
- The bound's capacitance is spread over each net's nodes by their own
  capacitance, not by position.
- Window density is the driver's own reading, not the kit's deck. The trial
  fills at raised clearances were not run through the deck.
- 1,769 drivers carry no parasitics in every session, on sign-off's SPEF as
  well. Sign-off's own parasitics check passes on the same database, and
  these drivers were not examined one by one.
- The launch clock's arrival in the endpoint list is read at the rising
  edge of the launch register's clock pin.
