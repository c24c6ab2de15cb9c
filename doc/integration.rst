.. ----------------------------------------------------------------------------
.. integration.rst : pinout, timing, test and layout data for chip integration
.. ----------------------------------------------------------------------------

=================================
Madurai-TOHP Integration Notes
=================================

1. Design
=========

Madurai-TOHP is a complete chip in IHP SG13G2, one flat level named ``tohp``
with a ring of 75 pads, eight SRAM macros and a 120 MHz core clock. It
terminates the overhead of one STM-4 line between an optical module on the
west edge and a mapper on the east edge, and a host programs it over SPI on
the south edge. The function is specified in the Madurai-TOHP
Specification (the specification below), and the ports and registers in the
Madurai-TOHP Interface (the interface document below).

Every measured figure names the run it comes from. The chip is signed off on
run ``route-09``, built by ``make signoff RECORD=--record`` in a clean clone
of commit 410626a at twelve threads, with no stage repeated. Its RTL is the
frozen RTL (commit aaa5336) with two later changes. After commit e7bdd0b an
enabled channel shows LOP from its configuration until its first pointer
evaluation, and after commit fbcf0b5 each LOP level leaves ``rx_pointer``
from a register on the receive stage clock. Sign-off read the pending list of
commit 28ee3d8, which is empty. The commits between 410626a and 28ee3d8
change only documents, run records, analysis scripts and the pending list,
and none of them is an input of the flow. The verdict and the caveats that
remain are given in section 12. Runs ``route-07`` (stopped after global
routing) and ``route-08`` (its sign-off cut off by a machine shutdown) give no
final figures here.

Release 1.2 is a metal-only revision of that chip (section 15, run
``eco-05``). Its pins, pads, outline, placement and clock tree are those
of release 1.1, so every section before section 15 holds for both releases
unless it names release 1.1; the figures there are ``route-09``'s, and
section 15 gives those of release 1.2 that differ.

Figures that rest on the typical corner alone, or on the SRAMs' scalar power
entries, are marked as estimates. The kit characterizes the fast SRAM Liberty
at -55 C, while the standard cells and pads of the fast corner are at -40 C.
Every fast-corner figure that involves an SRAM pin rests on that mismatch and
says so.

2. Pads
=======

2.1 Pad cells
-------------

The chip uses the kit's I/O cells below. The signal pads switch at the IOVDD
level of 3.3 V, and their core side runs on VDD.

.. table::

   ======================= ========================================= ======== =====
   Cell                    Use                                       Drive    Count
   ======================= ========================================= ======== =====
   ``sg13g2_IOPadIn``      every signal input                        input    29
   ``sg13g2_IOPadOut30mA`` drop bus and ``drop_clk``                 30 mA    11
   ``sg13g2_IOPadOut16mA`` every other output                        16 mA    15
   ``sg13g2_IOPadVdd``     core supply VDD                           supply   5
   ``sg13g2_IOPadVss``     core ground VSS                           supply   5
   ``sg13g2_IOPadIOVdd``   pad supply IOVDD                          supply   5
   ``sg13g2_IOPadIOVss``   pad ground IOVSS                          supply   5
   ``sg13g2_Corner``       corner cells                                       4
   ======================= ========================================= ======== =====

Each pad sits in the instance ``u_pad_<port>`` (bus bits as ``u_pad_rx_data_3``)
or, for a supply, ``u_pad_<supply>_<edge>``. Every pad has an I/O filler of at
least 1 um on each side, because some of the kit's supply pads break its rules
where they abut another pad. No output is tri-stated.

2.2 Pad order
-------------

The order of the pads comes from ``flow/floorplan/pads.tcl``, which spreads
the supply pads evenly along each edge and puts the signal pads between them
in pinout order. The tables below list each edge in ring order with the
centre of each pad's 70 x 70 um bond pad, in um from the lower left corner of
the die. The bond pad centres lie at x = 105 um on the west edge, x = 2,332 um
on the east edge, y = 105 um on the south edge and y = 2,655 um on the north
edge. The coordinates were read from the final database of ``route-09``.
They equal those of ``route-06``, because the pad script, the die and the
core have not changed since that run. The west edge runs from south to north.

.. table::

   ===== =================== ============== ====== ============ ===== ====== ======================================
   Order Pad                 Port           Dir    Cell         Drive y (um) Function
   ===== =================== ============== ====== ============ ===== ====== ======================================
   1     ``u_pad_tx_data_0`` ``tx_data[0]`` out    IOPadOut16mA 16 mA 371    transmit line bit 0
   2     ``u_pad_tx_data_1`` ``tx_data[1]`` out    IOPadOut16mA 16 mA 462    transmit line bit 1
   3     ``u_pad_vdd_w``     VDD            supply IOPadVdd           553    core supply
   4     ``u_pad_tx_data_2`` ``tx_data[2]`` out    IOPadOut16mA 16 mA 644    transmit line bit 2
   5     ``u_pad_tx_data_3`` ``tx_data[3]`` out    IOPadOut16mA 16 mA 735    transmit line bit 3
   6     ``u_pad_tx_clk``    ``tx_clk``     out    IOPadOut16mA 16 mA 826    transmit clock, forwarded ``add_clk``
   7     ``u_pad_tx_data_4`` ``tx_data[4]`` out    IOPadOut16mA 16 mA 917    transmit line bit 4
   8     ``u_pad_tx_data_5`` ``tx_data[5]`` out    IOPadOut16mA 16 mA 1008   transmit line bit 5
   9     ``u_pad_vss_w``     VSS            supply IOPadVss           1099   core ground
   10    ``u_pad_tx_data_6`` ``tx_data[6]`` out    IOPadOut16mA 16 mA 1190   transmit line bit 6
   11    ``u_pad_tx_data_7`` ``tx_data[7]`` out    IOPadOut16mA 16 mA 1281   transmit line bit 7
   12    ``u_pad_rx_data_0`` ``rx_data[0]`` in     IOPadIn            1372   receive line bit 0, scan in of chain 0
   13    ``u_pad_rx_data_1`` ``rx_data[1]`` in     IOPadIn            1463   receive line bit 1, scan in of chain 1
   14    ``u_pad_rx_data_2`` ``rx_data[2]`` in     IOPadIn            1554   receive line bit 2, scan in of chain 2
   15    ``u_pad_iovdd_w``   IOVDD          supply IOPadIOVdd         1645   pad supply
   16    ``u_pad_rx_data_3`` ``rx_data[3]`` in     IOPadIn            1736   receive line bit 3, scan in of chain 3
   17    ``u_pad_rx_clk``    ``rx_clk``     in     IOPadIn            1827   receive line clock
   18    ``u_pad_rx_data_4`` ``rx_data[4]`` in     IOPadIn            1918   receive line bit 4, scan in of chain 4
   19    ``u_pad_rx_data_5`` ``rx_data[5]`` in     IOPadIn            2009   receive line bit 5, scan in of chain 5
   20    ``u_pad_rx_data_6`` ``rx_data[6]`` in     IOPadIn            2100   receive line bit 6, scan in of chain 6
   21    ``u_pad_iovss_w``   IOVSS          supply IOPadIOVss         2191   pad ground
   22    ``u_pad_rx_data_7`` ``rx_data[7]`` in     IOPadIn            2282   receive line bit 7, scan in of chain 7
   23    ``u_pad_rx_los``    ``rx_los``     in     IOPadIn            2373   loss of signal from the optics
   ===== =================== ============== ====== ============ ===== ====== ======================================

The east edge runs from south to north, the drop bus towards the south corner
and the add bus towards the north corner.

.. table::

   ===== ===================== ================ ====== ============ ===== ====== ===================================
   Order Pad                   Port             Dir    Cell         Drive y (um) Function
   ===== ===================== ================ ====== ============ ===== ====== ===================================
   1     ``u_pad_drop_data_0`` ``drop_data[0]`` out    IOPadOut30mA 30 mA 361    drop bus bit 0, scan out of chain 0
   2     ``u_pad_drop_data_1`` ``drop_data[1]`` out    IOPadOut30mA 30 mA 442    drop bus bit 1, scan out of chain 1
   3     ``u_pad_drop_data_2`` ``drop_data[2]`` out    IOPadOut30mA 30 mA 523    drop bus bit 2, scan out of chain 2
   4     ``u_pad_vdd_e``       VDD              supply IOPadVdd           604    core supply
   5     ``u_pad_drop_data_3`` ``drop_data[3]`` out    IOPadOut30mA 30 mA 685    drop bus bit 3, scan out of chain 3
   6     ``u_pad_drop_clk``    ``drop_clk``     out    IOPadOut30mA 30 mA 766    drop clock, forwarded ``rx_clk``
   7     ``u_pad_drop_data_4`` ``drop_data[4]`` out    IOPadOut30mA 30 mA 847    drop bus bit 4, scan out of chain 4
   8     ``u_pad_drop_data_5`` ``drop_data[5]`` out    IOPadOut30mA 30 mA 928    drop bus bit 5, scan out of chain 5
   9     ``u_pad_drop_data_6`` ``drop_data[6]`` out    IOPadOut30mA 30 mA 1009   drop bus bit 6, scan out of chain 6
   10    ``u_pad_vss_e``       VSS              supply IOPadVss           1090   core ground
   11    ``u_pad_drop_data_7`` ``drop_data[7]`` out    IOPadOut30mA 30 mA 1171   drop bus bit 7, scan out of chain 7
   12    ``u_pad_drop_spe``    ``drop_spe``     out    IOPadOut30mA 30 mA 1252   drop bus SPE marker
   13    ``u_pad_drop_j1``     ``drop_j1``      out    IOPadOut30mA 30 mA 1333   drop bus J1 and C1 marker
   14    ``u_pad_add_spe``     ``add_spe``      in     IOPadIn            1414   add bus SPE marker
   15    ``u_pad_add_j1``      ``add_j1``       in     IOPadIn            1495   add bus J1 and C1 marker
   16    ``u_pad_add_data_0``  ``add_data[0]``  in     IOPadIn            1576   add bus bit 0
   17    ``u_pad_iovdd_e``     IOVDD            supply IOPadIOVdd         1657   pad supply
   18    ``u_pad_add_data_1``  ``add_data[1]``  in     IOPadIn            1738   add bus bit 1
   19    ``u_pad_add_data_2``  ``add_data[2]``  in     IOPadIn            1819   add bus bit 2
   20    ``u_pad_add_data_3``  ``add_data[3]``  in     IOPadIn            1900   add bus bit 3
   21    ``u_pad_add_clk``     ``add_clk``      in     IOPadIn            1981   add bus clock
   22    ``u_pad_add_data_4``  ``add_data[4]``  in     IOPadIn            2062   add bus bit 4
   23    ``u_pad_iovss_e``     IOVSS            supply IOPadIOVss         2143   pad ground
   24    ``u_pad_add_data_5``  ``add_data[5]``  in     IOPadIn            2224   add bus bit 5
   25    ``u_pad_add_data_6``  ``add_data[6]``  in     IOPadIn            2305   add bus bit 6
   26    ``u_pad_add_data_7``  ``add_data[7]``  in     IOPadIn            2386   add bus bit 7
   ===== ===================== ================ ====== ============ ===== ====== ===================================

The south edge runs from west to east.

.. table::

   ===== ==================== ============== ====== ============ ===== ====== ===========================
   Order Pad                  Port           Dir    Cell         Drive x (um) Function
   ===== ==================== ============== ====== ============ ===== ====== ===========================
   1     ``u_pad_alarm_rx``   ``alarm_rx``   out    IOPadOut16mA 16 mA 378    LOS, LOF or lost ``rx_clk``
   2     ``u_pad_alarm_core`` ``alarm_core`` out    IOPadOut16mA 16 mA 476    event overrun or abort
   3     ``u_pad_vdd_s``      VDD            supply IOPadVdd           574    core supply
   4     ``u_pad_irq_n``      ``irq_n``      out    IOPadOut16mA 16 mA 672    interrupt, active low
   5     ``u_pad_spi_miso``   ``spi_miso``   out    IOPadOut16mA 16 mA 770    SPI data out
   6     ``u_pad_spi_mosi``   ``spi_mosi``   in     IOPadIn            868    SPI data in
   7     ``u_pad_vss_s``      VSS            supply IOPadVss           966    core ground
   8     ``u_pad_spi_cs_n``   ``spi_cs_n``   in     IOPadIn            1064   SPI select, active low
   9     ``u_pad_spi_sclk``   ``spi_sclk``   in     IOPadIn            1162   SPI clock
   10    ``u_pad_core_clk``   ``core_clk``   in     IOPadIn            1260   core clock
   11    ``u_pad_rst_n``      ``rst_n``      in     IOPadIn            1358   chip reset, active low
   12    ``u_pad_iovdd_s``    IOVDD          supply IOPadIOVdd         1456   pad supply
   13    ``u_pad_test_mode``  ``test_mode``  in     IOPadIn            1554   scan mode
   14    ``u_pad_scan_en``    ``scan_en``    in     IOPadIn            1652   scan shift enable
   15    ``u_pad_bist_mode``  ``bist_mode``  in     IOPadIn            1750   BIST run after reset
   16    ``u_pad_iovss_s``    IOVSS          supply IOPadIOVss         1848   pad ground
   17    ``u_pad_bist_done``  ``bist_done``  out    IOPadOut16mA 16 mA 1946   BIST finished
   18    ``u_pad_bist_fail``  ``bist_fail``  out    IOPadOut16mA 16 mA 2044   BIST failure
   ===== ==================== ============== ====== ============ ===== ====== ===========================

The north edge carries only supply pads, from west to east.

.. table::

   ===== ================== ===== ====== ========== ===== ====== ===========
   Order Pad                Port  Dir    Cell       Drive x (um) Function
   ===== ================== ===== ====== ========== ===== ====== ===========
   1     ``u_pad_vdd_n0``   VDD   supply IOPadVdd         488    core supply
   2     ``u_pad_vss_n0``   VSS   supply IOPadVss         696    core ground
   3     ``u_pad_iovdd_n0`` IOVDD supply IOPadIOVdd       904    pad supply
   4     ``u_pad_iovss_n0`` IOVSS supply IOPadIOVss       1112   pad ground
   5     ``u_pad_vdd_n1``   VDD   supply IOPadVdd         1320   core supply
   6     ``u_pad_vss_n1``   VSS   supply IOPadVss         1528   core ground
   7     ``u_pad_iovdd_n1`` IOVDD supply IOPadIOVdd       1736   pad supply
   8     ``u_pad_iovss_n1`` IOVSS supply IOPadIOVss       1944   pad ground
   ===== ================== ===== ====== ========== ===== ====== ===========

3. Supplies
===========

The chip has two supply domains, the core and the pad ring. Each supply has
one pad on the west, east and south edges and two on the north edge. Their
levels are listed below, with the range that the library corners cover.

.. table::

   ======= ===================== ===== ==================================================
   Net     Level                 Pads  Feeds
   ======= ===================== ===== ==================================================
   VDD     1.20 V (1.08 to 1.32) 5     standard cells, SRAM periphery and arrays
                                       (VDDARRAY joins VDD), core side of the pads
   VSS     0 V                   5     ground of the above
   IOVDD   3.3 V (3.0 to 3.6)    5     pad drivers and receivers
   IOVSS   0 V                   5     ground of the pad drivers and receivers
   ======= ===================== ===== ==================================================

The pad ring carries all four supplies around the die by abutment. Inside the
pad ring, a core ring of 10 um rails on TopMetal1 and TopMetal2, 5.0 um apart,
takes VDD and VSS from the five core supply pads, and stripes of 2.2 um at a
75.6 um pitch on both top metals feed the Metal1 rails of the rows. Metal5
straps over each macro reach its Metal4 supply strips (the specification,
section 15).

4. Clocks
=========

The three input clocks are mutually asynchronous, and no phase or frequency
relation between them is assumed. Every path between them goes through a
synchronizer or a synchronized toggle. The clocks are listed below.

.. table::

   ============ ====== ====== ============= ========== ==============================================
   Clock        Edge   Dir    Frequency     Period     Relation
   ============ ====== ====== ============= ========== ==============================================
   ``core_clk`` south  in     120 MHz       8.333 ns   free running, processor, memories, host port
   ``rx_clk``   west   in     77.76 MHz     12.860 ns  receive line clock, travels with ``rx_data``
   ``add_clk``  east   in     77.76 MHz     12.860 ns  mapper clock, travels with the add bus
   ``drop_clk`` east   out    ``rx_clk``    12.860 ns  ``rx_clk`` forwarded with the drop bus
   ``tx_clk``   west   out    ``add_clk``   12.860 ns  ``add_clk`` forwarded with ``tx_data``
   ============ ====== ====== ============= ========== ==============================================

``drop_clk`` runs whenever ``rx_clk`` runs. ``tx_clk`` is taken behind the
transmit root clock gate, so it stays low while no channel is provisioned and
during a transmit reset. The testbench runs the line clocks up to 20 ppm off
their nominal frequency. A line clock may stop at any time. The chip reports a
stopped line clock in STATUS after 12 core cycles without an edge of the clock
divided by four, and the core keeps running. In the scan mode ``shift`` all
three clock pads run at 25 MHz (40 ns).

Each forwarded clock leaves from the leaf of the tree that clocks its bus's
output registers, and six delay cells in front of each forwarded data pad
give the 1.0 ns hold at the board (the specification, section 2.1). The
mean clock arrival at the registers, from the edge at the clock pad, is given
below for ``route-09`` as timed by sign-off.

.. table::

   ============ ========== =========== ==========
   Clock        Slow       Typical     Fast
   ============ ========== =========== ==========
   ``core_clk`` 2.524 ns   1.603 ns    1.068 ns
   ``rx_clk``   2.389 ns   1.544 ns    1.057 ns
   ``add_clk``  2.290 ns   1.456 ns    0.981 ns
   ============ ========== =========== ==========

The skew among the port registers of a line clock is 0.063 ns on ``rx_clk``
and 0.085 ns on ``add_clk`` at the slow corner, against a limit of 0.5 ns
(``route-09``).

5. Port timing and board loads
==============================

5.1 Board model
---------------

The constraints (``flow/constraints/tohp.sdc``) model the board as below. The
loads are above the slow-corner capacitance limit that the pad Liberty gives
(2.10 pF for the 16 mA pad and 2.63 pF for the 30 mA pad) but inside its delay
tables, which reach 15 pF and 30 pF. The sign-off configuration lists this
with its reason.

.. table::

   ============================================================== ==============================
   Ports                                                          Board
   ============================================================== ==============================
   every input                                                    driven by a ``sg13g2_buf_4``
   ``drop_clk``, ``drop_data``, ``drop_spe``, ``drop_j1``         8 pF
   ``tx_clk``, ``tx_data``                                        5 pF
   ``spi_miso``, ``irq_n``, ``alarm_rx``, ``alarm_core``,         5 pF
   ``bist_done``, ``bist_fail``
   ============================================================== ==============================

5.2 Functional and BIST modes
-----------------------------

In the modes ``func`` and ``bist`` the line ports are timed at the pins
against the clock that travels with the bus. The delays that the board must
meet are listed below, with the setup uncertainty of 0.39 ns on the line
clocks and 50 ps for hold.

.. table::

   ============================================= ============ ============ ============
   Ports                                         Clock        Max          Min
   ============================================= ============ ============ ============
   ``rx_data``                                   ``rx_clk``   in 5.1 ns    in 1.0 ns
   ``add_data``, ``add_spe``, ``add_j1``         ``add_clk``  in 5.8 ns    in 1.0 ns
   ``drop_data``, ``drop_spe``, ``drop_j1``      ``drop_clk`` out 5.8 ns   out -1.0 ns
   ``tx_data``                                   ``tx_clk``   out 5.1 ns   out -1.0 ns
   ============================================= ============ ============ ============

The worst slack of each interface in ``route-09`` is listed below, from
sign-off's timing with extracted parasitics and 5% OCV. The modes ``func``
and ``bist`` give the same figures.

.. table::

   ================================= ============= ========= ========= =========
   Interface                         Check         Slow      Typical   Fast
   ================================= ============= ========= ========= =========
   ``rx_data`` to receive registers  setup         3.122 ns  4.861 ns  5.792 ns
   ``rx_data`` to receive registers  hold          0.967 ns  0.854 ns  0.798 ns
   add bus                           setup         3.422 ns  4.691 ns  5.393 ns
   add bus                           hold          2.315 ns  1.750 ns  1.429 ns
   drop bus                          output setup  1.046 ns  3.179 ns  4.348 ns
   drop bus                          output hold   2.409 ns  0.904 ns  0.108 ns
   ``tx_data``                       output setup  2.015 ns  4.040 ns  5.146 ns
   ``tx_data``                       output hold   2.581 ns  1.032 ns  0.226 ns
   ================================= ============= ========= ========= =========

Each ``rx_data`` bit also feeds the first flop of its scan chain. For the
chains on ``core_clk`` and ``add_clk`` it passes an AND gate that only
``scan_en`` opens, so in ``func`` and ``bist`` the line data has no timed
path into a core or transmit register.

5.3 Shift mode
--------------

In ``shift`` the scan data enter on ``rx_data`` and leave on ``drop_data``,
each bit against the clock of its chain (section 8.1). The constraints give
the tester an input delay of 0 to 10 ns and take 10 ns of output delay at the
tester, at 25 MHz with the loads of section 5.1. The worst slacks of
``route-09`` are listed below.

.. table::

   ================================= ============= ========== ========== ==========
   Interface                         Check         Slow       Typical    Fast
   ================================= ============= ========== ========== ==========
   scan in, ``rx_data``              setup         25.362 ns  27.101 ns  28.032 ns
   scan in, ``rx_data``              hold          0.857 ns   0.490 ns   0.324 ns
   add bus                           hold          1.315 ns   0.750 ns   0.429 ns
   scan out, ``drop_data``           output setup  17.015 ns  21.863 ns  24.387 ns
   scan out, ``drop_data``           output hold   10.438 ns  6.276 ns   4.176 ns
   ``drop_spe``, ``drop_j1``         output hold   3.410 ns   1.904 ns   1.108 ns
   ``tx_data``                       output hold   3.581 ns   2.032 ns   1.226 ns
   ================================= ============= ========== ========== ==========

The scan input hold is met with the minimum input delay of 0 ns. The worst
case in ``route-09`` is the first flop of chain 2 on ``core_clk``, which the
scan input reaches through its AND gate and four delay cells
(``flow/cts/scan_inputs.tcl``).
In ``route-03``, without those cells, it missed by 1.596 ns at the slow
corner.

5.4 Asynchronous pins
---------------------

The pins below are asynchronous. Their path to or from the first flop is
bounded to 8.0 ns and their hold is not checked. The inputs enter through
two-flop synchronizers, and the outputs are levels that the board samples
with its own clock. In ``route-09`` the worst slack against the 8.0 ns bound
is 5.042 ns on the inputs (``rx_los``) and 2.781 ns on the outputs
(``bist_fail``), both at the slow corner.

.. table::

   ===================================================================== ====
   Pins                                                                  Dir
   ===================================================================== ====
   ``rst_n``, ``rx_los``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``       in
   ``spi_miso``, ``irq_n``, ``alarm_rx``, ``alarm_core``, ``bist_done``, out
   ``bist_fail``
   ===================================================================== ====

The mode pins ``test_mode``, ``scan_en`` and ``bist_mode`` are static in each
mode, and the constraints fix them by case analysis.

The SPI pins follow the signal rules of the interface document, section 3.2.
``spi_sclk`` runs at most at ``core_clk`` / 8 (15 MHz).

6. Reset and power-up
=====================

The chip has one reset pin, ``rst_n``, asserted low. It resets every domain
at once, with asynchronous assertion, and each domain leaves reset two edges
of its own clock after ``rst_n`` rises. A line domain whose clock does not
run stays in reset until it does. The mode pins ``test_mode`` and
``bist_mode`` may change only while ``rst_n`` is low. Power-up follows the
steps below.

#. Hold ``rst_n`` low while VDD and IOVDD come up. The order of the two
   supplies is not specified here.
#. Set ``test_mode``, ``scan_en`` and ``bist_mode`` to the levels of the mode
   (all low for ``func``, ``bist_mode`` high for a BIST run after reset).
#. Start ``core_clk`` and keep ``rst_n`` low for at least 40 core cycles, as
   the testbench and the BIST netlist simulation do.
#. Release ``rst_n``. Keep ``spi_cs_n`` high for at least 8 core cycles
   before the first SPI frame.

After power-up the contents of IMEM, DMEM and the register file are
undefined, and the host loads them (section 7). A reset of one domain alone
is requested through the soft reset bits of CONTROL. What each reset clears
and keeps is given in the specification, section 3.

Two host rules apply around a core reset (CONTROL bit 3) in earlier
releases, the first in releases 1.1 to 2.3 and the second in releases 1.1
and 1.2. The current design needs neither.

In releases 1.1 to 2.3, after every core reset the routines must store once
more each transmit overhead word that they do not store in every frame. In
releases 1.1 to 2.0 a flip of the transmit toggle inside the core reset, or
the end of a copy cut short by it, changes the core's write half with no
copy, and from the next flip on such a word would carry the overhead sent
before that flip. In releases 2.1 and 2.2 a copy that the core reset cuts
short is made again over the words stored since the flip, and when the
reset also spans the next flip neither copy is made. In release 2.3 a flip
that reaches the core in the first three core cycles after the reset ends
is not copied (specification, section 8.1). The host has no path to
``ohb_tx``, so it arranges this through the routines. One store of each
word after the reset is enough, because the copy at the next flip carries
it on.

As an erratum of releases 1.1 and 1.2 only, the host should also clear
``sched_enable`` in the CONTROL write that sets the core reset and set it
again in a later write. In those releases the receive edge detector leaves a core reset two core
cycles after the scheduler, so an event released in the first cycles after
the reset, with the scheduler still enabled, reads the receive half that is
being captured when the receive toggle stands at 1 (bench run
``rx_half_core_reset``). Any later SPI write comes long after the detector
has settled. In release 1.3 the receive detector's level follows the toggle
through a core reset, so the first event reads the last complete half and
the rule is not needed (specification, section 8.2).

7. Programming over SPI
=======================

The host port is an SPI slave in mode 0, oversampled by ``core_clk``. Its
frames, address map and registers are specified in the interface document,
sections 3 to 6. A WRITE burst of ``n`` words takes 24 + 32 ``n`` clock edges,
so a full IMEM of 1,024 words takes about 2.2 ms at 15 MHz. The testbench
brings the chip up in the order below.

.. table::

   ==== =========================================== ================= ===============================
   Step Operation                                   Word address      Value
   ==== =========================================== ================= ===============================
   1    READ ID                                     0x3000            0x544F_4850
   2    WRITE LINE_CONFIG                           0x3002            AU-4 modes, channel enables
   3    READ STATUS until bits 7 and 8 are set      0x3003            both line copies arrived
   4    WRITE the routines into IMEM                0x0000 to 0x03FF  instruction words
   5    WRITE the initial data into DMEM            0x1000 to 0x13FF  data words
   6    WRITE the scheduler entries                 0x2000 + entry    valid, start, context, argument
   7    WRITE ALARM_MASK                            0x3005            alarms that drive ``irq_n``
   8    WRITE CONTROL with ``sched_enable``         0x3001            0x0000_0001
   ==== =========================================== ================= ===============================

Step 3 needs both line clocks running, because each line domain takes its
copy of LINE_CONFIG on its own clock. The testbench provisions all twelve
channels with LINE_CONFIG 0x0FFF_0005, AU-4 on STM-1 #1 and #3 and three
AU-3 on STM-1 #2 and #4. IMEM and DMEM are not served during a core reset or
a BIST run, and a BIST run leaves every macro at zero, so the host loads them
again after it. A valid entry is released from the first slot after
``sched_enable`` is set, so its routine must be in IMEM by then.

8. Test
=======

8.1 Scan
--------

Every flip-flop is a scan flop in one of eight chains. Chain ``i`` shifts in
on ``rx_data[i]`` and out on ``drop_data[i]``, through a ``test_mode`` mux in
front of each drop pad. A chain stays inside one clock domain, so no lockup
latch is needed. The chains of ``route-09`` are listed below.

.. table::

   ===== =================== ===================== ============ ======
   Chain Scan in             Scan out              Clock        Flops
   ===== =================== ===================== ============ ======
   0     ``rx_data[0]``      ``drop_data[0]``      ``core_clk`` 947
   1     ``rx_data[1]``      ``drop_data[1]``      ``core_clk`` 947
   2     ``rx_data[2]``      ``drop_data[2]``      ``core_clk`` 947
   3     ``rx_data[3]``      ``drop_data[3]``      ``core_clk`` 947
   4     ``rx_data[4]``      ``drop_data[4]``      ``core_clk`` 947
   5     ``rx_data[5]``      ``drop_data[5]``      ``rx_clk``   843
   6     ``rx_data[6]``      ``drop_data[6]``      ``rx_clk``   843
   7     ``rx_data[7]``      ``drop_data[7]``      ``add_clk``  1,378
   ===== =================== ===================== ============ ======

The 7,799 flops shift at 25 MHz on all three clock pads. ``test_mode`` is set
high while ``rst_n`` is low and stays high. In ``test_mode`` every clock gate
is open and every domain reset follows ``rst_n`` directly. A pattern is
shifted in with ``scan_en`` high, captured with ``scan_en`` low, and shifted
out with ``scan_en`` high again, and ``scan_en`` may change at any time while
``test_mode`` is high. Capture between the three clock domains is masked by
pattern generation, because the clocks are not timed together.

The constraints bound the paths from ``rst_n`` to the 7,799 flop reset pins
with no removal check, so the tester must hold ``rst_n`` high and steady from
the first shift cycle to the last unload, capture included.

``tests/scan_shift.sh`` simulates a flush of every chain and one load,
capture and unload on a netlist, in Icarus without delays, and fails when
``rst_n`` changes, or is not high at a clock edge, between the first shift
and the last unload. On the final netlist of ``route-09`` it checked 3,745
flush bits and 4,980 captured bits with no error, with ``rst_n`` high from
120 ns to 112,960 ns. It does not check shift-mode hold, which section 5.3
gives from static timing.

8.2 Memory BIST
---------------

The test controller runs March C- on all eight macros at once. A run starts
when ``bist_mode`` is first seen high after reset, or when the host writes
CONTROL bit 4. The controller first stops the scheduler and holds both line
domains in reset, then sweeps 512 addresses in 5,125 core cycles, and releases
the holds at the end. The results appear on the pins and in BIST_STATUS as
below.

.. table::

   ============================ ==============================================================
   Result                       Meaning
   ============================ ==============================================================
   ``bist_done``                high from the end of a run to the start of the next
   ``bist_fail``                high when a macro failed in the last run
   BIST_STATUS bit 0, 1         done, failed
   BIST_STATUS bits 15:8        one bit a macro: ``imem0``, ``imem1``, ``dmem0``, ``dmem1``,
                                ``rf0``, ``rf1``, ``ohb_rx``, ``ohb_tx`` from bit 8 up
   ============================ ==============================================================

With ``bist_mode`` high from power-up, ``tests/bist_netlist.sh`` saw
``bist_done`` at core cycle 5,160 after ``rst_n`` rose (43.0 us at 120 MHz)
and ``bist_fail`` low, on the final netlist of ``route-09`` with ``add_clk``
at a random phase (seed 20261220, first rising edge at 6,652 ps) and with
``add_clk`` stopped. That simulation has no delays and uses the kit's
behavioural SRAM models, and its limit is 5,189 core cycles, the sweep and
64 cycles. For a run started over SPI the reference model allows 5,000 to
8,000 core cycles from the write to the end, and the testbench run ``bist``
ends within that window. After a run every macro holds zeros.

9. Die and pad ring
===================

The die is pad-limited in height by the 26 pads of the east edge, and its
width follows the core. The dimensions of ``route-09`` are listed below, with
coordinates from the lower left die corner.

.. table::

   ================================== ==================================================
   Item                               ``route-09``
   ================================== ==================================================
   die                                2,437 x 2,760 um (6.73 mm2)
   core                               1,706.88 x 1,708.56 um from (364.8, 525.42) um
   seal ring                          on the die outline, inner edge 36.4 um inside it
   bond pads                          70 x 70 um, 70 um to 140 um from the die edge
   pad cells                          80 x 180 um, rows 140 um inside the die edge
   corner cells                       180 x 180 um
   pad pitch                          91 um west, 81 um east, 98 um south, 208 um north
   standard cells                     37,858 cells of 831,313 um2, fill and decap excluded
   decap and fill                     100,067 decap and 21,287 fill cells
   utilization                        52.6% of the core, with the macros
   ================================== ==================================================

The bond pads are on TopMetal2, and the chip's pins are the bond pads. The
core was sized again from the cell area of ``route-03`` (808,373 um2 in a
core of 1,653.12 x 1,651.86 um, 55.4% full), which made the die 54 um wider
than the 2,383 um of that run. The eight macros and the floorplan are
described in the specification, section 14.

10. Power and IR drop
=====================

Full load provisions all channels and fires every scheduler entry, as the
testbench run ``workload`` does. Standby has both lines in loss of signal,
nothing provisioned and no valid entry, as the run ``standby`` does. The
figures below are estimates. They are computed at the typical corner only
(1.20 V, 25 C), with activity from simulations without cell delays (so glitch
power is left out), and the SRAM Liberty gives only scalar power entries.

.. table::

   =========================================== ========== ========= =============================
   Figure                                      Full load  Standby   Source (``route-09``)
   =========================================== ========== ========= =============================
   standard cells, clock network               10.48 mW             sign-off power check
   standard cells, registers                   14.07 mW             sign-off power check
   standard cells, other logic                 1.34 mW              sign-off power check
   macros                                      0.11 mW              sign-off power check
   pads                                        39.83 mW             sign-off power check
   total                                       65.83 mW             sign-off power check
   standard cells                              30.887 mW  3.351 mW  ``tests/standby_power.sh``
   macros                                      0.712 mW   0.001 mW  ``tests/standby_power.sh``
   pads                                        42.522 mW  10.918 mW ``tests/standby_power.sh``
   standby against full load, standard cells              10.8%     ``tests/standby_power.sh``
   =========================================== ========== ========= =============================

The two totals differ because sign-off averaged the whole ``workload`` run
in ``route-09``, which begins with the set-up over SPI and fires the
scheduler for three frames only, so its 65.83 mW is less than full load.
The standby script's full-load figures come from the scheduler frame of 764
to 889 us of that run, in which every channel carries traffic and every
entry fires once (74.1 mW in all). From release 2.1 on, sign-off's power
and IR-drop checks take the same frame (section 18). The limit on standby
is 15% of full-load standard-cell power.

The static IR drop must stay under 2% per rail at 1.25 times full-load power,
which is 1.6% (19.2 mV) at full-load power. The worst drop of each rail in
``route-09`` is listed below, from sign-off and from the flow's own analysis.

.. table::

   ========== ============================== ===============================
   Rail       Sign-off, ``route-09``         Flow's analysis, ``route-09``
   ========== ============================== ===============================
   VDD        0.330% (3.96 mV)               0.15% (1.84 mV)
   VSS        0.244% (2.92 mV)               0.13% (1.59 mV)
   ========== ============================== ===============================

Sign-off's analysis is static, takes each instance's power from the
``workload`` power check above (in ``route-09`` the whole-run average, below
full load), and feeds each rail at its five pad pins
with ideal sources. It leaves out the pads' own current and does not analyse
IOVDD and IOVSS, so its figures are estimates as well. It finds the worst VDD
drop on a hold buffer at (1,522, 1,240) um and the worst VSS drop on a clock
buffer of ``dmem0`` at (1,637, 1,296) um. The flow's own
analysis (final report) uses the slow corner with the flow's default
activity, 102 mW with the pads in ``route-09``.

11. Spare groups
================

Spare groups allow metal-only revisions. Each of the 49 groups of
``route-09`` holds the 27 cells below, placed as a cluster of about four rows
of 24 um. Together they take 1,323 cells and 11,736 um2, 1.43% of the
819,577 um2 of the other standard cells, and every standard cell lies within
175.7 um of a group centre (``tests/spare_coverage.tcl``).

.. table::

   ===================== ===== ================
   Cell                  Count Inputs tied to
   ===================== ===== ================
   ``sg13g2_inv_1``      3     low
   ``sg13g2_nand2_1``    3     high
   ``sg13g2_nor2_1``     3     low
   ``sg13g2_a21oi_1``    2     low
   ``sg13g2_o21ai_1``    2     low
   ``sg13g2_buf_4``      2     low
   ``sg13g2_mux2_1``     1     low
   ``sg13g2_xor2_1``     1     low
   ``sg13g2_inv_4``      1     low
   ``sg13g2_nand3_1``    1     high
   ``sg13g2_a22oi_1``    1     low
   ``sg13g2_tielo``      5     ties 33 inputs
   ``sg13g2_tiehi``      2     ties 9 inputs
   ===================== ===== ================

Each tie cell drives at most eight inputs. The cells of group ``NN`` are named
``spare_gNN_<cell>_<k>`` (``spare_g07_nand2_1_2``), its tie cells
``spare_gNN_tielow_<i>`` and ``spare_gNN_tiehigh_<i>``, and its tie nets
``spare_gNN_low_<i>`` and ``spare_gNN_high_<i>``. The outputs of the spare
cells are open.
Cells and tie nets are marked do-not-touch, so the flow neither removes nor
resizes them. A revision disconnects a spare's inputs from its tie net and
wires them on Metal1 to Metal5.

``flow/place/spares.tcl`` plans the groups on a 7 x 7 grid of 243.8 x
244.1 um over the core and moves the 17 grid points that fall on a macro to
the nearest free rows. The centres of the groups in ``route-09`` are listed
below, in um from the lower left die corner.

.. table::

   ========= ====== ====== ========= ====== ====== ========= ====== ======
   Group     x (um) y (um) Group     x (um) y (um) Group     x (um) y (um)
   ========= ====== ====== ========= ====== ====== ========= ====== ======
   spare_g01 1217   642    spare_g18 1461   1374   spare_g35 974    680
   spare_g02 486    885    spare_g19 1703   1376   spare_g36 1459   678
   spare_g03 730    885    spare_g20 1948   1375   spare_g37 1705   677
   spare_g04 972    884    spare_g21 973    1619   spare_g38 1950   678
   spare_g05 1216   885    spare_g22 1218   1620   spare_g39 1703   1125
   spare_g06 1459   886    spare_g23 1460   1620   spare_g40 1947   1125
   spare_g07 1705   886    spare_g24 484    1860   spare_g41 484    1606
   spare_g08 1948   886    spare_g25 729    1861   spare_g42 729    1602
   spare_g09 484    1127   spare_g26 973    1862   spare_g43 1704   1650
   spare_g10 727    1127   spare_g27 1216   1862   spare_g44 1947   1651
   spare_g11 971    1128   spare_g28 1458   1860   spare_g45 485    2019
   spare_g12 1214   1128   spare_g29 1704   1861   spare_g46 808    2073
   spare_g13 1462   1128   spare_g30 1948   1860   spare_g47 972    2072
   spare_g14 484    1377   spare_g31 1704   2107   spare_g48 1215   2075
   spare_g15 728    1372   spare_g32 1947   2108   spare_g49 1460   2072
   spare_g16 973    1374   spare_g33 480    678
   spare_g17 1214   1377   spare_g34 726    677
   ========= ====== ====== ========= ====== ====== ========= ====== ======

12. Sign-off of route-09
========================

``route-09`` is signed off. Its sign-off run ends in SIGNOFF PASS with 29
checks passed. The checks frozen, rebuilt, levels, faults and record do not
apply, because nothing is frozen, no view is rebuilt, the chip holds no
hardened block, no fault is listed and the run recorded its figures without
comparing them. The pending list is empty, and every one of the project's
own scripts passes (utilization, spare coverage, signal layers, scan shift,
four-state, BIST on the final netlist, standby power and the long runs). The
main results are listed below.

.. table::

   ===================== ==============================================================
   Check                 Result of ``route-09``
   ===================== ==============================================================
   slack                 setup +0.752 ns at the slow corner in ``func`` and ``bist``
                         and +1.826 ns in ``shift``, hold +0.129 ns (slow),
                         +0.059 ns (typical) and +0.001 ns (fast) in every mode
   electrical            no pin over its slew, capacitance or fanout limit in any
                         mode or corner
   clocks                clock slew 117.05 ps at the typical corner against 150 ps,
                         port register skew as in section 4
   routing               0 violations, 0 shorts, 0 of 36,478 signal nets open
   drc                   0 markers from 863 KLayout rules, density rules included
   lvs                   26 of 26 items, with 159,582 instances, 38,100 nets and
                         59 ports compared
   antenna               0 nets
   grid, ir              every supply pin on its net, each rail fed and connected,
                         IR drop as in section 10
   crossings             no unlisted crossing in ``func`` or ``bist``
   bench, gatesim        the twelve bench runs pass on the RTL, and on the
                         synthesized and final netlists from four initial states each
   equiv, rtl            every output, register and macro input proved equal to the
                         synthesized netlist (equiv) and to the RTL (rtl)
   coverage              lines 98.5% and branches 95.5%, or 97.4% and 94.2% without
                         the extra bench run ``frame_loss``
   mutants               28 of 30 caught, and 19 of 20 in control logic, or 27 of 30
                         and 18 of 20 without ``frame_loss``
   ===================== ==============================================================

The results below pass with little margin, leave something out or rest on an
assumption. None of them is a miss against a limit.

.. table::

   ===================== ==============================================================
   Item                  Caveat
   ===================== ==============================================================
   fast-corner hold      Hold passes by 1 ps, from ``store_addr[2]`` of the I/O fabric
                         to ``stored[7]`` of the transmit copy. The repair round after
                         routing reached +0.050 ns on the parasitics of its own
                         session, which the extraction reads as +0.001 ns. The round
                         is not repeated when the extraction reads less margin.
   fast SRAM view        The kit's fast SRAM Liberty is at -55 C, against -40 C for
                         the cells and pads (section 1).
   power, standby        The figures are estimates, from the typical corner alone and
                         the SRAMs' scalar power entries (section 10).
   IR drop               The analysis is static, with ideal sources at the pad pins
                         and without the pads' own current. IOVDD and IOVSS are not
                         analysed.
   DRC, LVS              The SRAM macros, pad cells, I/O fillers, corner cells and
                         bond pads are checked as black boxes. The kit's 961 Pad.fR
                         markers where its bond pads meet its I/O cells lie inside
                         them and are not counted.
   antenna               The inputs of the output pads and the bond pads have no
                         antenna data in the LEF and are not checked.
   routing               The router's checker skips some LEF58_ENCLOSURE rules, and
                         nets with a non-default rule are held to the LEF's spacing.
   extraction            The kit's extraction rules are nominal. The slow and fast
                         corners scale their capacitance by 1.12 and 0.88.
   equivalence           It is proved with ``scan_en`` and ``test_mode`` at 0. The
                         scan paths are covered by the scan shift simulation
                         (section 8.1) and by static timing (section 5.3).
   crossings             Crossings inside the two-port SRAMs are not seen, ``shift``
                         is not searched, and the read data of ``ohb_tx`` port A is
                         listed with a reason but not checked by the tool.
   repair round          The round after routing counted no wire to destroy for its
                         18 changed cells. The router then found 209 markers around
                         them and cleared them, and sign-off finds no open net. Why
                         the count read 0 was not looked into.
   ===================== ==============================================================

13. Views
=========

``make signoff`` rebuilds the chip from a clean checkout through routing,
seal ring and fill, and runs the sign-off command in every mode and corner
with the project's own scripts beside it. For ``route-09`` it took about
1 hour 40 minutes at twelve threads from the clean clone to the verdict, with
no stage repeated. The flow to the sealed and filled GDS took 57 minutes, of
which detailed routing with the antenna rounds and the repair round took 35,
and the sign-off command took 42 minutes with the own scripts running beside
it. ``make handoff`` then writes the views below into
``build/handoff/`` from the final database
(``build/flow/results/ihp-sg13g2/tohp/base/6_final.odb``) and the finished
GDS (``build/final/tohp.gds``), with a manifest that names each file, its
source and a checksum.

.. table::

   ================== =================================================================
   View               Content
   ================== =================================================================
   GDS                the finished chip with seal ring and fill
   LEF                an abstract of the chip
   Liberty            a timing model at each corner (``slow_1p08V_125C``,
                      ``typ_1p20V_25C``, ``fast_1p32V_m40C``), each from that corner's
                      libraries alone
   netlist            the final Verilog netlist, with and without the physical-only cells
   SPEF               parasitics at each corner, from the kit's extraction rules with
                      sign-off's corner scaling
   SDC                one file for each mode (``func``, ``shift``, ``bist``), with
                      propagated clocks
   ================== =================================================================

The fast Liberty view is built with the SRAM Liberty at -55 C. Each view is
read back once by a tool when it is written.

14. Timing exceptions
=====================

In the sign-off modes the constraints (``flow/constraints/tohp.sdc``) hold
eight path exceptions. Four bound a path to 8.0 ns with ``set_max_delay
-ignore_clock_latency`` and four remove the hold check of the same paths with
``set_false_path -hold``. They cover the asynchronous pins of section 5.4 and
the crossings between ``core_clk`` and the line clocks, and none of them lies
between two registers of one clock. No clock groups are used. The false paths
of the flow mode (SDC lines 132, 133, 193 and 200) serve repair only and are
not read in any sign-off mode. Sign-off's exception check counts 17
exceptions, which are these eight and the nine case-analysis settings of the
mode pins (three in each mode), and finds a written reason for each.

The endpoints that each exception covers in ``route-09`` are listed below.
They are sign-off's own counts from its timing audit at the slow corner, where
an endpoint is any pin with a path under the exception's filter. The lines
are those of the SDC of release 1.1.

.. table::

   ============================== ==== ===== ====== ===== ======================================
   Exception                      Line func  shift  bist  Reason
   ============================== ==== ===== ====== ===== ======================================
   8.0 ns from ``rst_n``,         166  25    7,812  25    each pin enters a two-flop or reset
   ``rx_los``, ``spi_sclk``,                              synchronizer; in ``shift`` the pin
   ``spi_cs_n``, ``spi_mosi``                             reset reaches every flop directly
   no hold from the same pins     167  25    7,812  25    as line 166
   8.0 ns to ``spi_miso``,        171  6     6      6     levels that the board samples with
   ``irq_n``, ``alarm_rx``,                               its own clock, and ``spi_miso`` at
   ``alarm_core``, ``bist_done``,                         least 5 core cycles after it changes
   ``bist_fail``
   no hold to the same pins       172  6     6      6     as line 171
   8.0 ns from ``rx_clk`` and     181  68    64     68    synchronized toggles, defect levels
   ``add_clk`` to ``core_clk``                            and resets, and the BIST capture of
                                                          ``ohb_tx`` port A
   8.0 ns from ``core_clk`` to    182  42    34     42    held configuration qualified by a
   ``rx_clk`` and ``add_clk``                             synchronized toggle, and resets
   no hold, line to core          183  68    64     68    as line 181
   no hold, core to line          184  42    34     42    as line 182
   total                               282   15,832 282
   ============================== ==== ===== ====== ===== ======================================

The total of 16,396 is the figure that ``runs/signoff.csv`` records against
73,731 timed endpoints (24,577 in each mode). It counts an endpoint once for
each exception that covers it, so every endpoint under a bound and its hold
false path counts twice. The distinct endpoints under an exception are 137 in
``func`` and ``bist`` and 7,916 in ``shift``.

14.1 Endpoints
--------------

The endpoints behind each count were listed by running sign-off's audit
script again on the database and SPEF of ``route-09``, which gave the same
counts. Lines 166 and 167 end in ``func`` and ``bist`` at 17 register pins:
the data pins of the first stages of the SPI pin synchronizer (3), the
``rx_los`` synchronizers of the framer and of the defect levels (2), and the
reset pins of both stages of the six reset synchronizers that ``rst_n``
drives. The other 8 are pins at which the bound ends without a check (five
bond pads, two antenna diodes and one gate input). In ``shift``, where
``test_mode`` makes every domain reset follow ``rst_n``, the same lines also
cover the reset pin of each of the 7,799 flops.

Line 181 ends at the first stages of the 26 defect level synchronizers (OOF,
LOF, and LOP and AIS of 12 channels), of the two frame toggles, the two
configuration answers and the two clock activity monitors, at the 32 data
pins of ``u_test_ctrl.ohb_tx_a_capture``, and in ``func`` and ``bist`` at the
reset pins of the two synchronizers that carry a line reset into the core.
Line 182 ends at the 32 held configuration bits of ``u_rx_config`` and
``u_tx_config`` (12 channel enables and 4 AU-4 bits each), at the two request
synchronizers, and in ``func`` and ``bist`` at the reset pins of the four
line reset synchronizers that take the soft resets, the BIST hold and the
core reset. Lines 183 and 184 cover the same pins as 181 and 182.

14.2 Grounds for each reason
----------------------------

A false or bounded path is only as good as the reason that it is safe. What
each reason rests on is listed below.

.. table::

   ============================== ==============================================================
   Reason                         Rests on
   ============================== ==============================================================
   two-flop synchronizers on      the RTL (``tohp_sync``), and sign-off's crossing check, which
   input pins, toggles, clock     finds each as a synchronizer in ``func`` and ``bist``. This is
   monitors and defect levels     a check of structure. The settling time of a metastable first
                                  stage is design intent.
   reset synchronizers            the RTL (``tohp_reset_sync``, asynchronous assertion and
                                  synchronous release), found as resets by the crossing check
   held configuration             the crossing check finds the qualified scheme, and the RTL
                                  clocks the held registers only while no request is pending
                                  (``config_sync``). That the data stay stable until the line
                                  side loads them is not proved and no assertion checks it.
                                  The testbench passes the handshake in every run, without
                                  delays.
   BIST capture of ``ohb_tx``     the crossing check lists it with its reason and does not
   port A                         verify it. The register is clocked by the BIST clock, so in
                                  ``func`` it loads only during a BIST run. The run holds the
                                  transmit domain in reset, and BIST_EN selects the macro's
                                  BIST clock for every read that is compared. The proof of
                                  mutant 5
                                  (``tests/mutant_proofs.sh``) shows that loading it in every
                                  core cycle outside a BIST run changes no output of the test
                                  controller. The bench run ``bist`` and the BIST simulation on
                                  the final netlist, with ``add_clk`` at a random phase and
                                  stopped, pass.
   status outputs                 design intent. The alarms, ``irq_n`` and the BIST status are
                                  levels. ``spi_miso`` changes 2 to 3 core cycles after a rising
                                  ``spi_sclk`` edge and is sampled on the next one, at least 8
                                  core cycles later (interface document, section 3.2). The
                                  testbench reads over SPI at that rate without delays.
   pin reset in ``shift``         design intent and the tester's rule. The reset pins of all
                                  flops are bounded from ``rst_n`` and their removal is not
                                  checked, which is safe only while the tester holds ``rst_n``
                                  high and steady through shift and capture, as section 8.1 and
                                  the specification (section 13.1) require. The scan shift
                                  simulation checks that its own pattern does, and the crossing
                                  check does not search ``shift``.
   ============================== ==============================================================

The SDC's comment on lines 166 and 167 names the synchronizers, which holds in
``func`` and ``bist`` but not for the 7,799 reset pins in ``shift``. Those
pins are covered by the exception without a reason of their own.

15. Revision 1.2
================

Sections 15 and 16 describe the revisions as built. Their patches, edits,
configurations and targets are those of commit 36bfce0, from which ``make
releases-1x`` rebuilds releases 1.1 to 1.3; the current tree holds their
function folded into its sources.

Release 1.2 is a metal-only revision of release 1.1 (``route-09``). Its
active, poly and contact layers, every placed cell (decap and fill cells
included), the Activ and GatPoly fill and the top metals are those of
release 1.1. It is built by ``make signoff`` after the base, from the
committed edits in ``eco/`` applied to release 1.1's final database, and
signed off with its own configuration (``signoff/tohp_eco.toml``, the same
locked limits, a ``[frozen]`` table against the rebuilt base and goals of
0 cells added, removed, resized or moved).

15.1 Changes and reasons
------------------------

.. table::

   ======================= ===================================================================
   Change                  Reason
   ======================= ===================================================================
   transmit frame edge     In release 1.1 the first ``tx_toggle`` edge after any reset only
   detector                armed the core end's edge detector, so overhead stored before the
                           first flip after a transmit reset was lost one flip later, and a
                           core reset with the toggle at 1 showed an edge on leaving reset.
                           In release 1.2 the detector's synchronizer and level follow the
                           pad reset only, and every edge after any reset copies
                           (specification, sections 3 and 8.1). The RTL change is
                           ``eco/rtl.patch``; bench and model change by ``eco/bench.patch``.
                           Built from one spare ``sg13g2_buf_4`` (the pad reset to the three
                           flops' reset pins) and one spare tie-high (the pulse gate's armed
                           input held).
   hold margin             Release 1.1 met fast-corner hold by 1 ps. Four spare
                           ``sg13g2_mux2_1``, select and A1 tied low, delay the data into the
                           transmit copy's stored flags and the scan inputs of two
                           registers.
   antenna                 Two SRAM input nets over the strict antenna deck's ratio of 200
                           (210.9 and 205.0 in run ``antenna-01``) are routed again with a
                           jump beside the SRAM pin.
   neighbours              Four nets next to new wiring are routed again with the changed
                           nets, to keep Metal2 spacing (run ``eco-03``), and one tie net
                           in the way of the buffer's new input.
   ======================= ===================================================================

The edits are listed in ``eco/function.edits``, ``eco/hold.edits`` and
``eco/antenna.edits``. ``flow/eco/route_changed.py`` routes only the changed
nets, while every other net's wiring is held, and ``flow/eco/compare_wires.py``
checks that no other net's wiring and no clock net changed.

15.2 Spare cells used and left
------------------------------

Distance is to the farthest pin of the cell's nets, new wire the length
added on them (run ``eco-04``, ``flow/eco/spare_table.py``).

.. table::

   ===== ======================== ============= ================================ ========= ==========
   Group Cell                     Master        Function                         Distance  New wire
   ===== ======================== ============= ================================ ========= ==========
   g05   ``spare_g05_buf_4_1``    sg13g2_buf_4  synchronizer and level reset     253.5 um  291.7 um
   g05   ``spare_g05_tiehigh_1``  sg13g2_tiehi  constant 1 for the pulse gate    128.0 um  187.5 um
   g05   ``spare_g05_mux2_1_1``   sg13g2_mux2_1 hold delay, store_addr[2]        202.3 um  212.5 um
   g01   ``spare_g01_mux2_1_1``   sg13g2_mux2_1 hold delay, store_addr[0]        152.7 um  417.0 um
   g35   ``spare_g35_mux2_1_1``   sg13g2_mux2_1 hold delay, copy state[0] scan   113.7 um  116.0 um
   g12   ``spare_g12_mux2_1_1``   sg13g2_mux2_1 hold delay, host armed scan      196.9 um   92.5 um
   ===== ======================== ============= ================================ ========= ==========

Of the 1,323 spare cells of section 11, 1,317 are left as they were: 97 of
98 ``sg13g2_buf_4``, 45 of 49 ``sg13g2_mux2_1``, 97 of 98 tie-highs and every
other kind in full. The tie-high used for the function still ties the spare
inputs that it tied before. Groups g05, g01, g35 and g12 keep every cell
but those listed.

15.3 Changed masks
------------------

``flow/finish/compare_layers.py --metal-only --xor`` compares release 1.2's
sealed and filled GDS with release 1.1's, layer by layer. 13 of the 58
layers differ: Metal1, Metal2, Metal3, Metal4 and Metal5, Via1, Via2, Via3
and Via4, and the fill of Metal2, Metal3, Metal4 and Metal5. Every other
layer, the Activ, GatPoly, Metal1 and top-metal fill included, is equal to
release 1.1's. Release 1.1's per-layer record is
``runs/release-1.1-layers.tsv``.

15.4 Sign-off of release 1.2
----------------------------

Run ``eco-05`` built both releases by one ``make signoff`` from a clean
clone of commit 94a44ba. The rebuilt base equals release 1.1 (final
database sha256 and all 58 layer records) and gives SIGNOFF PASS with
every figure of ``route-09``. Release 1.2 gives SIGNOFF PASS with 31
checks passed, among them frozen (base layers, pins, pin order, outline,
ports and top metals kept), goals (0 cells added, removed, resized or
moved, 22 nets rerouted), faults and record. Every own script passes on
both releases. Release 1.2's final database has sha256 654e9120...
(``runs/release-1.2-database.sha256``) and its GDS the per-layer record
``runs/release-1.2-layers.tsv``.

.. table::

   ====== ================ ========== ========== ========== ==========
   Mode   Corner           Setup 1.1  Setup 1.2  Hold 1.1   Hold 1.2
   ====== ================ ========== ========== ========== ==========
   func   slow_1p08V_125C  +0.752     +0.752     +0.129     +0.174
   func   typ_1p20V_25C    +3.179     +3.179     +0.059     +0.091
   func   fast_1p32V_m40C  +4.348     +4.348     +0.001     +0.026
   shift  slow_1p08V_125C  +1.826     +1.826     +0.129     +0.174
   shift  typ_1p20V_25C    +4.420     +4.420     +0.059     +0.091
   shift  fast_1p32V_m40C  +5.750     +5.750     +0.001     +0.026
   bist   slow_1p08V_125C  +0.752     +0.752     +0.129     +0.174
   bist   typ_1p20V_25C    +3.179     +3.179     +0.059     +0.091
   bist   fast_1p32V_m40C  +4.348     +4.348     +0.001     +0.026
   ====== ================ ========== ========== ========== ==========

With the drawn metal fill extracted as grounded metal
(``make eco-fill-timing``, run ``eco-05``), hold is +0.035 ns at the fast
corner, +0.105 ns at the typical and +0.149 ns at the slow one, and
slow-corner setup +0.613 ns in ``func`` and ``bist`` (+1.803 ns in
``shift``); no endpoint is under +20 ps of hold on either extraction in any
mode or corner.

The views of release 1.2 are written by ``make eco-handoff`` into
``build/eco/handoff``, with the same content as section 13, and each is read
back when written.

15.5 What stays open
--------------------

The clock net to ``dmem1``'s A_CLK is held with the clock tree, so its
strict antenna ratio stays at 213.8, within the 220 that sign-off's
guidance lets stand against the limit of 200.

16. Revision 1.3
================

Release 1.3 is a metal-only revision of release 1.2. Its base layers, every
placed cell and its top metals are those of release 1.2, which has release
1.1's. It is built by ``make signoff`` after release 1.2, from the committed
patches and edits in ``eco13/`` applied to release 1.2's final database,
and signed off with its own configuration (``signoff/tohp_eco13.toml``, the
same locked limits, a ``[frozen]`` table against the rebuilt release 1.2,
and goals of 0 cells added, removed, resized or moved and at most 2 nets
rerouted).

16.1 Changes and reasons
------------------------

.. table::

   ======================= ===================================================================
   Change                  Reason
   ======================= ===================================================================
   receive frame edge      In releases 1.1 and 1.2 a core reset cleared the receive
   detector                detector's synchronizer, level and arming, and
                           ``core_rx_rst_n`` ended two core cycles after the scheduler's
                           reset, so an event released as the core left reset with the
                           receive toggle at 1 read the half being captured, and with the
                           toggle at 0 the scheduler aligned one frame late. In release 1.3
                           the synchronizer, level and arming follow the pad reset only
                           (specification, section 8.2). The RTL change is
                           ``eco13/rtl.patch``; bench and model change by
                           ``eco13/bench.patch``. The four reset pins move from
                           ``core_rx_rst_n`` to ``net13190`` of the pad reset tree, whose
                           ``sg13g2_buf_1`` drives seven reset pins with it.
   ======================= ===================================================================

The edits are listed in ``eco13/function.edits``. ``flow/eco/route_changed.py``
routes only the two changed nets (``net13190`` and ``core_rx_rst_n``) while
every other net's wiring is held. ``flow/eco/check_routed.py`` then measures
their wiring against every other shape with the held wires as ordinary
wiring, and ``flow/eco/compare_wires.py`` checks that no other net's wiring
and no clock net changed. The transmit flip inside a core reset (section 6)
is not changed, because restoring a copy cut short by a core reset needs a
register that no spare group has (run ``eco-07``).

16.2 Spare cells used and left
------------------------------

Release 1.3 uses no spare cell. The 1,317 spare cells that release 1.2
left (section 15.2) are all left as they were.

16.3 Changed masks
------------------

``flow/finish/compare_layers.py --metal-only --xor`` compares release 1.3's
sealed and filled GDS with release 1.2's and with release 1.1's, layer by
layer. Against release 1.2, 8 of the 58 layers differ: Metal2, Metal3 and
Metal4, Via2 and Via3, and the fill of Metal2, Metal3 and Metal4. Against
release 1.1, the 13 layers of release 1.2 differ (section 15.3). Every
other layer is equal.

16.4 Sign-off of release 1.3
----------------------------

Run ``eco-09`` built release 1.3 from a clean clone in one ``make
signoff`` after rebuilding releases 1.1 and 1.2 equal to their records, and
gave SIGNOFF PASS on all three releases' configurations, on
``tohp-eco13`` with 32 checks passed (``eco-08`` the same; ``eco-07``, on
the working build, 31),
among them lock, equiv, rtl, frozen (base layers, pins, pin order, outline,
ports, placement, clock tree and top metals of release 1.2 kept), goals
(0 cells added, removed, resized or moved, 2 nets rerouted) and both
faults. Every own script passes. Setup and hold at every mode and corner
equal release 1.2's (section 15.4) within 0.01 ps: fast-corner hold is
+0.026 ns, slow-corner setup +0.752 ns in ``func`` and ``bist`` and
+1.826 ns in ``shift``. With the drawn fill extracted, fast-corner hold is
+0.034 ns and slow-corner setup +0.613 ns (``make eco13-fill-timing``,
``eco-07`` and ``eco-09``). ``signoff run signoff/tohp_eco13.toml --release`` passes with
32 checks. Release 1.3's final database has sha256 3ac9353e...
(``runs/release-1.3-database.sha256``) and its GDS the per-layer record
``runs/release-1.3-layers.tsv``.

The views of release 1.3 are written by ``make eco13-handoff`` into
``build/eco13/handoff``, with the same content as section 13, and each is
read back when written.

16.5 What stays open
--------------------

A transmit flip inside a core reset, or a copy cut short by one, still
changes the write half with no copy in release 1.3, and the host rule of
section 6 applies. The clock net to ``dmem1``'s A_CLK keeps its strict
antenna ratio of 213.8, as in release 1.2.

17. Release 2.0
===============

Release 2.0 is an all-layer respin of release 1.3 for power and area. Its
function, registers, pinout, pad order and names, pad edges, macros, clocks,
modes and limits are release 1.3's. It is run ``route-14``
(``runs/route-14.rst``), signed off with SIGNOFF PASS and its release run
passed; its hand-off views are written by ``make handoff`` from the build.
The figures below are ``route-14``'s unless another run is named. Its die,
pad positions and port timing budgets are those of ``route-10``, the
first full build of release 2.0.

17.1 Changes for the board
--------------------------

The die is 23 um narrower, so the east row and its bond pads lie 23 um
further west, and the south and north pads close up to pitches of 97 um and
206 um, which moves each by 1 to 18 um. The west row and every pad's height
are unchanged. The pad order is checked against release 1.3's by
``tests/pad_order.tcl``.

.. table::

   ================================== ======================= =======================
   Item                               Release 1.3             Release 2.0 (``route-14``)
   ================================== ======================= =======================
   die                                2,437 x 2,760 um        2,414 x 2,760 um
   core                               1,706.88 x 1,708.56 um  1,683.84 x 1,685.88 um
   pad pitch south, north             98 um, 208 um           97 um, 206 um
   standard cells                     831,313 um2             799,301 um2
   standard-cell power, run average   25.90 mW                14.21 mW
   chip power, run average            65.8 mW                 54.1 mW
   static IR drop, VDD / VSS          0.330% / 0.244%         0.212% / 0.147%
   ================================== ======================= =======================

The power figures and the IR drop of both releases rest on sign-off's
average over the whole ``workload`` run, which lies below full load
(section 10). Release 2.1's full-load figures are in section 18.

17.2 Changes for the tester
---------------------------

The chains keep their scan ins, scan outs and clocks. Their lengths in
``route-10`` and ``route-14`` are 946, 947, 947, 947, 947, 847, 847 and
1,382 flops (7,810 in all), because the slot banks of the line-clock units hold a few more
registers and the folded transmit detector one fewer. In ``test_mode`` every
slot gate is open, so every slot of a bank loads the bank's next value in
each capture cycle, where release 1.3's rings shifted by one; capture values
differ from release 1.3's and come from pattern generation on the release 2.0
netlist. Each of the 49 spare groups holds one scan flop
(``spare_gNN_sdfrbpq_1_1``) with every input on a tie-low cell, so it is
held in reset, is on no chain and is never clocked.

From ``route-12`` on, each chain starts and ends on a flop behind a clock
gate (chain 7, for instance, ends on ``u_tx_config.cfg_enable[0]`` where
``route-10``'s ended on the add clock monitor's divider), so the order of
the flops along each chain differs from ``route-10``'s; the tester reads
the order from ``scan_chains.txt`` of the build it tests. The chains keep
their lengths, ports and clocks. ``route-14`` has 49 spare groups on a grid
of 7 x 7 (``route-12`` had one more, added where a macro displaced a
group), each with its scan flop ``spare_gNN_sdfrbpq_1_1`` on no chain.
Tie cells are shared by up to eight pins within 100 um (194 tie cells for
832 tied pins), so a stuck-at fault on one tie output covers up to eight
tied pins.

17.3 What stayed and what is open
---------------------------------

Pinout, pad order, names and edges, supply pads, the SPI register map, the
test and BIST modes and the port timing budgets are release 1.3's; the
host rules of section 6 still apply, including that for a transmit flip
inside a core reset. Release
2.0 misses three of its own power and area targets, which change nothing
at the board: standard-cell area (799,301 um2 against 770,000), repair and
hold buffers (77,994 um2 against 40,000) and the standby ratio (15.4%
against 15%, an estimate from typical-corner power); its register clock
latency at the slow corner (core 3.696 ns at most) is longer than release
1.3's (3.362 ns). The I/O timing at the pads is held by sign-off's port
budgets in every mode.

18. Release 2.1
===============

Release 2.1 is a respin of release 2.0 for five design faults. Its pinout,
pad order, names and edges, die, core, macros, clocks, modes, register map
and port timing budgets are release 2.0's. It is run ``route-18``
(``runs/route-18.rst``), signed off with SIGNOFF PASS, and its hand-off
views are written by ``make handoff`` from the build. The figures below are
``route-18``'s.

18.1 Changes for the host
-------------------------

The changes of function are given in the specification: a line
configuration that changes a channel's enable bit or its STM-1's AU-4 bit
restarts that channel's pointer state at its arrival (section 6.2), LOP is
counted as ITU-T G.783 counts it (section 6.2), a path overhead byte in H3
of STM-1 #1 is captured and a B3 in H3 carries the BIP-8 (sections 7 and
8), and a transmit flip inside a core reset is copied as the core leaves
reset (section 8.1). A copy that a core reset cuts short is not restored
right in releases 2.1 and 2.2, so the host rule of section 6 for a core
reset still applies to them.

18.2 Power at full load
-----------------------

Sign-off's power and IR-drop checks take the scheduler frame of 764 to 889
us of the ``workload`` run, in which every channel is provisioned and
carries traffic and every scheduler entry fires once. The figures are
estimates, at the typical corner with activity from a simulation without
cell delays, as in section 10. The table gives them.

.. table::

   =========================================== ================== ===========================
   Figure                                      Full load          Source (``route-18``)
   =========================================== ================== ===========================
   standard cells, clock network               5.11 mW            sign-off power check
   standard cells, registers                   9.76 mW            sign-off power check
   standard cells, other logic                 3.02 mW            sign-off power check
   macros                                      0.67 mW            sign-off power check
   pads                                        42.43 mW           sign-off power check
   total                                       60.99 mW           sign-off power check
   static IR drop, VDD                         0.360% (4.32 mV)   sign-off IR check
   static IR drop, VSS                         0.150% (1.81 mV)   sign-off IR check
   standby against full load, standard cells   14.8%              ``tests/standby_power.sh``
   =========================================== ================== ===========================

For the supply budget, 1.25 times full-load power is 76.2 mW. The drop
stays far below the limit of 1.6% at full-load power. Release 2.0's figures
in section 17 are averages over the whole run and lie below full load.

18.3 What is open
-----------------

Utilization is 53.6%, over the band of 51% to 53%, because the respin
added about 20,000 um2 of cells (818,465 um2 in all) in release 2.0's core.
It changes nothing at the board. Repair and hold buffers (82,812 um2
against 40,000) and register clock latency stay open as in release 2.0.
With the drawn fill extracted, hold at one scan input of scheduler entry 3
reads +16 ps at the fast corner against the goal of +20 ps (+55 ps on
sign-off's extraction), which concerns the tester's shift timing margin
only slightly. Release 2.2 closes both (section 19).

19. Release 2.2
===============

Release 2.2 is release 2.1 laid out again in a larger core. Its RTL,
function, pinout, pad order, names and edges, macros, clocks, modes,
register map and port timing budgets are release 2.1's. It is run
``route-19`` (``runs/route-19.rst``), signed off with SIGNOFF PASS, and its
hand-off views are written by ``make handoff`` from the build. The figures
below are ``route-19``'s.

19.1 Changes for the board
--------------------------

The core is sized again at 52% from release 2.1's cells, which gives the
core and die of release 1.3 (specification, section 14). The die is 23 um
wider than release 2.1's, so the east row and its bond pads lie 23 um
further east, and the south and north pads spread to pitches of 98 um and
208 um. The west row and every pad's height are unchanged.

.. table::

   ================================== ======================= =======================
   Item                               Release 2.1             Release 2.2 (``route-19``)
   ================================== ======================= =======================
   die                                2,414 x 2,760 um        2,437 x 2,760 um
   core                               1,683.84 x 1,685.88 um  1,706.88 x 1,708.56 um
   pad pitch south, north             97 um, 206 um           98 um, 208 um
   utilization                        53.6%                   52.1%
   ================================== ======================= =======================

19.2 Power at full load
-----------------------

The figures are taken in the same full-load frame as in section 18.2 and
are estimates for the same reasons.

.. table::

   =========================================== ================== ===========================
   Figure                                      Full load          Source (``route-19``)
   =========================================== ================== ===========================
   standard cells, clock network               4.90 mW            sign-off power check
   standard cells, registers                   9.76 mW            sign-off power check
   standard cells, other logic                 3.02 mW            sign-off power check
   macros                                      0.67 mW            sign-off power check
   pads                                        42.43 mW           sign-off power check
   total                                       60.79 mW           sign-off power check
   static IR drop, VDD                         0.224% (2.69 mV)   sign-off IR check
   static IR drop, VSS                         0.156% (1.87 mV)   sign-off IR check
   standby against full load, standard cells   13.8%              ``tests/standby_power.sh``
   =========================================== ================== ===========================

19.3 Timing and what is open
----------------------------

Setup at the slow corner is +0.802 ns and hold at the fast corner +0.070
ns on sign-off's extraction, and +0.066 ns with the drawn fill extracted,
so the scan shift margin that section 18.3 names is restored. Repair and
hold buffers (82,190 um2 against 40,000) and register clock latency (3.238
ns at most on ``core_clk``) stay open as in releases 2.0 and 2.1, and
change nothing at the board.


20. Release 2.3
===============

Release 2.3 is a respin of release 2.2 for the transmit copy across a core
reset. Its pinout, pad order, names and edges, die, core, macros, clocks,
modes, register map and port timing budgets are release 2.2's. It is run
``route-21`` (``runs/route-21.rst``), with SIGNOFF PASS and every own
script passing or listed open, and its hand-off views are written by
``make handoff`` from the build. The figures below are ``route-21``'s.

20.1 Changes for the host
-------------------------

A copy of the transmit half that a core reset cuts short is finished as the
core leaves reset, without overwriting a word that an event stored since
the flip, and a flip inside the same reset is copied as well (specification,
section 8.1). A flip that reaches the core in the first three core cycles
after the reset ends is not copied, so the host rule of section 6 still
applies to release 2.3.

20.2 Power at full load
-----------------------

The figures are taken in the same full-load frame as in section 18.2 and
are estimates for the same reasons.

.. table::

   =========================================== ================== ===========================
   Figure                                      Full load          Source (``route-21``)
   =========================================== ================== ===========================
   standard cells, clock network               4.93 mW            sign-off power check
   standard cells, registers                   9.75 mW            sign-off power check
   standard cells, other logic                 3.04 mW            sign-off power check
   macros                                      0.67 mW            sign-off power check
   pads                                        42.43 mW           sign-off power check
   total                                       60.82 mW           sign-off power check
   static IR drop, VDD                         0.218% (2.61 mV)   sign-off IR check
   static IR drop, VSS                         0.165% (1.97 mV)   sign-off IR check
   standby against full load, standard cells   14.4%              ``tests/standby_power.sh``
   =========================================== ================== ===========================

20.3 Timing and what is open
----------------------------

Setup at the slow corner is +0.590 ns and hold at the fast corner +0.040
ns on sign-off's extraction, at the ``drop_spe`` output against
``drop_clk``, and +0.040 ns with the drawn fill extracted. The strict
antenna deck reads no marker. Repair and hold buffers (83,927 um2 against
40,000) and register clock latency (3.402 ns at most, on ``add_clk``) stay
open as in releases 2.0 to 2.2. Neither changes anything at the board.

21. Release 2.4
===============

Release 2.4 is a respin of release 2.3 for the transmit copy at the end of
a core reset. Its pinout, pad order, names and edges, die, core, macros,
clocks, modes, register map and port timing budgets are release 2.3's. It
is run ``route-23`` (``runs/route-23.rst``), with SIGNOFF PASS and every
own script passing or listed open, and its hand-off views are written by
``make handoff`` from the build. The figures below are ``route-23``'s.

21.1 Changes for the host
-------------------------

A transmit flip is copied however the end of a core reset falls against
it, also one that reaches the core in the first core cycles after the
reset (specification, section 8.1). After any core reset, once the copy
that the end of the reset starts has ended, the add frame after the next
flip carries, in each word, the last store before the reset or the last
value copied. A flip that comes before that copy has ended sends a frame
that can carry its half's older contents in the words that no event
stored since the flip before, and the frame after the following flip
carries the current words. The host rule of section 6 is not needed in
release 2.4.

21.2 Power at full load
-----------------------

The figures are taken in the same full-load frame as in section 18.2 and
are estimates for the same reasons.

.. table::

   =========================================== ================== ===========================
   Figure                                      Full load          Source (``route-23``)
   =========================================== ================== ===========================
   standard cells, clock network               5.04 mW            sign-off power check
   standard cells, registers                   9.76 mW            sign-off power check
   standard cells, other logic                 3.01 mW            sign-off power check
   macros                                      0.67 mW            sign-off power check
   pads                                        42.43 mW           sign-off power check
   total                                       60.92 mW           sign-off power check
   static IR drop, VDD                         0.233% (2.79 mV)   sign-off IR check
   static IR drop, VSS                         0.159% (1.91 mV)   sign-off IR check
   standby against full load, standard cells   14.2%              ``tests/standby_power.sh``
   =========================================== ================== ===========================

21.3 Timing and what is open
----------------------------

Setup at the slow corner is +0.781 ns and hold at the fast corner +0.070
ns on sign-off's extraction, and +0.066 ns with the drawn fill
extracted. The strict antenna deck reads 30 markers on three nets, each
within its tolerance (worst 206.5 against 200). Repair and hold buffers
(82,507 um2 against 40,000) and register clock latency (3.229 ns at most,
on ``add_clk``) stay open as in releases 2.0 to 2.3. Neither changes
anything at the board.

22. Release 2.5
===============

Release 2.5 is a respin of release 2.4 for the kit's rule TM2.bR. Its
pinout, pad order, names and edges, die, core, macros, clocks, modes,
register map and port timing budgets are release 2.4's. It is run
``route-24`` (``runs/route-24.rst``), with SIGNOFF PASS and every own
script passing or listed open, and its hand-off views are written by
``make handoff`` from the build. The figures below are ``route-24``'s.

22.1 Changes for the board and the package
------------------------------------------

The core ring's rails are 5.0 um apart, as the kit's rule TM2.bR asks
beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um
(section 3; specification, section 15). The inner rails lie where they
lay, 5.0 um outside the core; the outer rails lie 2.0 um further out on
all four sides. Nothing changes at the pads or the bond pads. In releases
1.0 to 2.4 the rails lie 3.0 um apart, which breaks that rule on the
ring's top and bottom sides.

22.2 Power at full load
-----------------------

The figures are taken in the same full-load frame as in section 18.2 and
are estimates for the same reasons.

.. table::

   =========================================== ================== ===========================
   Figure                                      Full load          Source (``route-24``)
   =========================================== ================== ===========================
   standard cells, clock network               5.04 mW            sign-off power check
   standard cells, registers                   9.76 mW            sign-off power check
   standard cells, other logic                 3.01 mW            sign-off power check
   macros                                      0.67 mW            sign-off power check
   pads                                        42.43 mW           sign-off power check
   total                                       60.91 mW           sign-off power check
   static IR drop, VDD                         0.231% (2.78 mV)   sign-off IR check
   static IR drop, VSS                         0.159% (1.91 mV)   sign-off IR check
   standby against full load, standard cells   14.2%              ``tests/standby_power.sh``
   =========================================== ================== ===========================

22.3 Timing and what is open
----------------------------

Setup at the slow corner is +0.758 ns and hold at the fast corner +0.070
ns on sign-off's extraction, and +0.068 ns with the drawn fill extracted.
The strict antenna deck reads 8 markers on one net, within its tolerance
(200.1 against 200). The project's top metal space check reads no marker
of TM2.bR. Repair and hold buffers (82,368 um2 against 40,000) and
register clock latency (3.239 ns at most, on ``add_clk``) stay open as in
releases 2.0 to 2.4. Neither changes anything at the board.
