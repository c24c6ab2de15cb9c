.. ----------------------------------------------------------------------------
.. antenna-01.rst : stricter antenna deck on the release 1.1 GDS
.. ----------------------------------------------------------------------------

=================================================
Run antenna-01: Stricter Antenna Deck on route-09
=================================================

1. Setup
========

The kit's antenna deck takes any diffusion on a net as a protection diode,
so a gate whose driver joins the net only on a higher metal is judged
against the diode limit of Ant.e (20,000) instead of Ant.b (200). Sign-off's
antenna check reads the LEF, which gives the output pads' inputs no antenna
data. Design review finding R20 therefore asks for the stricter form of the
deck on the final GDS. ``tests/antenna_strict.sh`` derives it from the kit's
deck at run time with the substitution that ``signoff help closing`` gives
for IHP SG13G2. The copy counts a layer's area only while no diffusion is
joined at or below that layer, and judges every net against Ant.b. The
script fails unless each of the four substitutions took, so a changed kit
deck cannot run unmodified in its place.

The bar is the kit's own Ant.b value of 200, read from the kit's rule file
and flagged at 200 and above. The chip's locked limits carry no antenna
allowance, the specification asks for no antenna error on the final GDS,
and no project document gives a reason to accept more. The ratio of up to
220 that the sign-off command's help lets stand is therefore not taken.

The script ran on the sealed and filled GDS of ``route-09`` (release 1.1,
``build/final/tohp.gds``, top cell ``tohp``) against its ``6_final.odb``, at
commit 7ac03f2 with the script's files added, and was given the 26 nets that
end on an output pad's ``c2p`` pin as a list:

.. code-block:: text

   tests/antenna_strict.sh build/final/tohp.gds \
       build/flow/results/ihp-sg13g2/tohp/base/6_final.odb build/antenna_strict pad_nets.txt

Each marker is a gate polygon. The script finds the cell instance under it
in the GDS, traces the gate's poly through the cell's own metal to a pin
label, and takes the net of that pin from the database, with its drivers
and whether a pad or an SRAM ends it.

2. Results
==========

The deck's own lines and the script's verdict:

.. code-block:: text

   KLayout will use 3 thread(s) in tiling mode.
   deep mode is enabled for antenna table.
   Total no. of polygons in the design is 37536831
   antenna strict: deck ran 1303 s on cell tohp, exit 0
   antenna markers: 34 in WORK/antenna_strict.lyrdb
   antenna nets: markers 34 over 3 pad 0 unresolved 0 listed 26 missing 0
   listed: forward_tx_clk_net, below, 1 input pins, 3.660 um2 of gate, wired yes
   ANTENNA-STRICT FAIL: 3 nets over the ratio (0 pad nets, 34 markers, 0 without a net),
       worst clkspan_clknet_1_1_0_u_core_u_cpu_dmem0_clk_1_net 213.8

The whole script took 21 min 54 s (``WORK`` stands for its scratch folder).
An earlier run of the same script read the same markers with 1,226 s of
deck time.

Three nets are over the ratio. Each ends on an SRAM input, and none is a
core-to-pad net. The ratio is the deck's cumulative ratio for each gate
pin, and the layer is the first one over the limit:

.. table::

   ===================================================== ====== ===== ======================================= ===================================================
   Net                                                   Layer  Ratio Gate pin                                Driver
   ===================================================== ====== ===== ======================================= ===================================================
   ``clkspan_clknet_1_1_0_u_core_u_cpu_dmem0_clk_1_net`` Metal4 213.8 ``u_core.u_cpu.dmem1.u_macro/A_CLK``    ``clkspan_clknet_1_1_0_u_core_u_cpu_dmem0_clk_1/X``
   ``net15474``                                          Metal4 210.9 ``u_core.u_cpu.rf0.u_macro/A_ADDR[6]``  ``place15475/X``
                                                         Metal4 210.0 ``u_core.u_cpu.rf1.u_macro/A_ADDR[6]``
   ``net17852``                                          Metal3 205.0 ``u_core.u_cpu.rf1.u_macro/B_BIST_MEN`` ``wire17853/X``
   ===================================================== ====== ===== ======================================= ===================================================

Each of the 26 core-to-pad nets reaches 3.66 um2 of gate inside its pad
(4.63 um2 for ``clknet_3_5__leaf_drop_clk_out_regs``, which also clocks four
registers) and has no marker. At that gate area a net can carry about
730 um2 of metal on the pad's side before it reaches 200, so the longest
nets of the chip have the most margin.

The same GDS against the two decks:

.. table::

   ================================ ========== ======= =============
   Deck                             Markers    Nets    Time
   ================================ ========== ======= =============
   kit's ``antenna.drc``            0          0       21 min 42 s
   stricter copy                    34         3       21 min 43 s
   ================================ ========== ======= =============

3. Diagnosis
============

The markers carry each layer's share of the ratio, and the routes in
``6_final.def`` agree with them. On every net the router lifted the wire
to Metal4 or Metal5 between the driver and the SRAM pin, so the pin's side
collects its metal before any diffusion joins.

.. table::

   ======================== ======= ======= ======= ======= =======================================================
   Gate pin                 Metal2  Metal3  Metal4  Total   Route on the pin's side
   ======================== ======= ======= ======= ======= =======================================================
   ``dmem1`` ``A_CLK``      21.4    145.0   46.5    213.8   137 um of Metal3, then 92 um of Metal4 shared with
                                                            ``dmem0``, the driver joins over a 50 um Metal5 jump
   ``rf0`` ``A_ADDR[6]``    73.3    1.1     135.7   210.9   272 um Metal4 trunk to both pins, the driver joins
                                                            on Metal5
   ``rf1`` ``B_BIST_MEN``   32.8    170.9   0       205.0   171 um of Metal3, the driver joins over Metal4
   ======================== ======= ======= ======= ======= =======================================================

About 72 of the Metal2 share of ``A_ADDR[6]`` lies inside the macro (the
LEF's partial metal area of 14.38 um2 over its gate area of 0.20085 um2).
A jump to the next metal up within a few microns of each SRAM pin would
keep the long Metal3 or Metal4 off the pin's side, with a change of Metal2
to Metal5 and their vias only. No such reroute was tried in this run. The
first net is a clock net of the leaf-span cut, whose wiring the release 1.2
ECO is to hold.

4. Run time
===========

The deck ran on one core. A first run of the same deck on the same GDS
(22 min 33 s, beside the flat-mode trial below) peaked at 3.8 GB
(``/usr/bin/time``, maximum resident set), and its log gives the time of
each step:

.. table::

   ========================================= ========
   Step                                      Time
   ========================================= ========
   reading the GDS and its layers            17 s
   derived layers, Ant.a and Ant.c           50 s
   net evaluation, 13 layers                 1,008 s
   diode flag and merge of the ratios        151 s
   Ant.b to Ant.f                            99 s
   Ant.g to Ant.i and the report             28 s
   total                                     1,353 s
   ========================================= ========

The net evaluation grows from 41 s on Metal1 to 106 s on TopMetal2, because
each new connection extracts the whole netlist again. The process ran one
thread in every sample (51 samples, 20 s apart), so ``-rd threads`` does
not help. The deck applies it to KLayout's tiling mode, which it does not
use, and its net-based rules cannot run in tiles. The deck's flat mode
(``-rd run_mode=flat``) took 8 minutes to reach the first net evaluation,
which had not ended after 12 more minutes (41 s in deep mode), at 8.9 GB.
It was stopped there. No rule was left out to save time.

The check fits ``make signoff`` as it stands. In ``route-09`` the own
scripts ended after 12 minutes of a 42-minute sign-off run, so about 22
minutes more for this check still ends before sign-off does. The script's
time-out is 90 minutes.

5. Check cases
==============

``tests/antenna_strict_cases.sh`` draws two nets of the kit's cells at test
time (``tests/cases/antenna/draw.py``), an ``sg13g2_buf_1`` driving an
``sg13g2_inv_1`` 400 um away. The unjumped net brings 389 um of Metal3 to the
input and joins the driver over a Metal4 bridge beside it. The jumped net
carries the same Metal3 from the driver and rises to Metal4 for the last
10 um before the input. The kit's deck finds no marker on either.

.. table::

   ================= ======== =========================================================
   Case              Verdict  Reason shown
   ================= ======== =========================================================
   unjumped          FAIL     ``long_net`` 485.8 on Metal3, gate ``u_sink/A``
   jumped            PASS     0 markers
   jumped, listed    PASS     ``long_net`` below, 0.242 um2 of gate
   unjumped, listed  FAIL     ``long_net`` over
   unknown net       FAIL     listed net not in the database
   missing GDS       FAIL     file not found
   unreadable GDS    FAIL     klayout exited with 1 (unknown stream format)
   wrong design      FAIL     klayout exited with 1 (no such top cell)
   no report         FAIL     no report written
   crash             FAIL     klayout exited with 139
   time-out          FAIL     deck timed out
   changed kit deck  FAIL     the kit's antenna deck has changed
   no rule sections  FAIL     report has no section for Ant.a and the rest
   ================= ======== =========================================================

All thirteen cases gave the verdict expected (``13 passed, 0 failed``).

6. Open points
==============

Release 1.1 fails the check on three SRAM input nets, all between 200 and
220. Its GDS is taped out, so the check stays failing on the base. The
release 1.2 ECO must reroute the three nets with jumps beside their pins,
one of them a clock net, and pass its own rerouted nets to the script by
name so that each is shown checked. The ratio of a net without a marker is
not reported, because the deck writes only violations.
