.. ----------------------------------------------------------------------------
.. interface.rst : ports, host protocol, registers and address maps
.. ----------------------------------------------------------------------------

=================================
Madurai-TOHP Interface
=================================

1. Ports
========

The chip has 55 signal pads and 20 supply pads. The signal ports are listed
below in ring order, the west edge from south to north, the east edge from
south to north and the south edge from west to east, each bus as one row;
its clock pad sits in the middle of the bus, and the order of every pad is
in the Madurai-TOHP Integration Notes, section 2.2. Inputs use
``sg13g2_IOPadIn``, the drop bus uses ``sg13g2_IOPadOut30mA`` and the other
outputs use ``sg13g2_IOPadOut16mA``. The line formats and the processing
behind the line ports are specified in the Madurai-TOHP Specification, sections 5 to 7.

.. list-table::
   :header-rows: 1
   :widths: 15 6 6 8 12 53

   * - Port
     - Dir
     - Edge
     - Pad
     - Clock
     - Function
   * - ``tx_data[7:0]``
     - out
     - W
     - 16 mA
     - ``tx_clk``
     - transmit line byte, scrambled, bit 7 first on the line, zero while the
       line is off
   * - ``tx_clk``
     - out
     - W
     - 16 mA
     -
     - ``add_clk`` forwarded behind the transmit root gate, low while no
       channel is provisioned and during a transmit reset
   * - ``rx_data[7:0]``
     - in
     - W
     - in
     - ``rx_clk``
     - receive line byte, bit 7 first on the line, scan in of chains 0 to 7
       in ``test_mode``
   * - ``rx_clk``
     - in
     - W
     - in
     -
     - receive line clock, 77.76 MHz
   * - ``rx_los``
     - in
     - W
     - in
     - async
     - loss of signal from the optics, active high
   * - ``drop_data[7:0]``
     - out
     - E
     - 30 mA
     - ``drop_clk``
     - drop bus byte, descrambled, scan out of chains 0 to 7 in
       ``test_mode``
   * - ``drop_clk``
     - out
     - E
     - 30 mA
     -
     - ``rx_clk`` forwarded, free running
   * - ``drop_spe``
     - out
     - E
     - 30 mA
     - ``drop_clk``
     - VC byte of a channel in NORM
   * - ``drop_j1``
     - out
     - E
     - 30 mA
     - ``drop_clk``
     - J1 byte with ``drop_spe`` high, C1 marker with ``drop_spe`` low
   * - ``add_spe``
     - in
     - E
     - in
     - ``add_clk``
     - VC byte, justification indication at H3 and after it
   * - ``add_j1``
     - in
     - E
     - in
     - ``add_clk``
     - J1 byte with ``add_spe`` high, C1 marker with ``add_spe`` low
   * - ``add_data[7:0]``
     - in
     - E
     - in
     - ``add_clk``
     - add bus byte
   * - ``add_clk``
     - in
     - E
     - in
     -
     - add bus clock, 77.76 MHz
   * - ``alarm_rx``
     - out
     - S
     - 16 mA
     - async
     - high while LOS, LOF or a stopped ``rx_clk`` is seen
   * - ``alarm_core``
     - out
     - S
     - 16 mA
     - async
     - high while ALARM bit 0 or 1 is set
   * - ``irq_n``
     - out
     - S
     - 16 mA
     - async
     - low while any ALARM bit with its ALARM_MASK bit set is set
   * - ``spi_miso``
     - out
     - S
     - 16 mA
     - async
     - SPI data out, zero outside the data phase of a read
   * - ``spi_mosi``
     - in
     - S
     - in
     - async
     - SPI data in
   * - ``spi_cs_n``
     - in
     - S
     - in
     - async
     - SPI select, active low
   * - ``spi_sclk``
     - in
     - S
     - in
     - async
     - SPI clock, oversampled by ``core_clk``
   * - ``core_clk``
     - in
     - S
     - in
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - S
     - in
     - async
     - reset of the whole chip, active low
   * - ``test_mode``
     - in
     - S
     - in
     - static
     - scan mode, changed only while ``rst_n`` is low
   * - ``scan_en``
     - in
     - S
     - in
     - static
     - scan shift enable in ``test_mode``
   * - ``bist_mode``
     - in
     - S
     - in
     - static
     - BIST run after reset, changed only while ``rst_n`` is low
   * - ``bist_done``
     - out
     - S
     - 16 mA
     - async
     - high from the end of a BIST run to the start of the next
   * - ``bist_fail``
     - out
     - S
     - 16 mA
     - async
     - high when a macro failed in the last BIST run

Each edge carries one pad of each supply (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``), and the
north edge carries two of each. The supply pads are spread evenly along their
edge. They are named as below.

.. table::

   ======= ==============================================================
   Edge    Supply pads
   ======= ==============================================================
   west    ``u_pad_vdd_w``, ``u_pad_vss_w``, ``u_pad_iovdd_w``, ``u_pad_iovss_w``
   east    ``u_pad_vdd_e``, ``u_pad_vss_e``, ``u_pad_iovdd_e``, ``u_pad_iovss_e``
   south   ``u_pad_vdd_s``, ``u_pad_vss_s``, ``u_pad_iovdd_s``, ``u_pad_iovss_s``
   north   ``u_pad_<supply>_n0`` and ``u_pad_<supply>_n1`` of each supply
   ======= ==============================================================

2. Line bus timing
==================

The line inputs are sampled on the rising edge of their clock, and the line
outputs change after the rising edge of their forwarded clock. The windows
below hold at the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Window
   * - ``rx_data``
     - may change from 1.0 ns to 5.1 ns after a rising ``rx_clk`` edge
   * - ``add_data``, ``add_spe``, ``add_j1``
     - may change from 1.0 ns to 5.8 ns after a rising ``add_clk`` edge
   * - ``drop_data``, ``drop_spe``, ``drop_j1``
     - change from 1.0 ns to 7.06 ns after a rising ``drop_clk`` edge (8 pF)
   * - ``tx_data``
     - changes from 1.0 ns to 7.76 ns after a rising ``tx_clk`` edge (5 pF)

3. Host port
============

3.1 Frames
----------

The host port is an SPI slave in mode 0, oversampled by ``core_clk``. A frame
lasts while ``spi_cs_n`` is low. It starts with a command byte and a 16-bit
word address, both MSB first, followed by 32-bit data words, each MSB first,
for consecutive addresses. The commands are listed below.

.. table::

   ======= ========= ==================================================================
   Code    Command   Frame
   ======= ========= ==================================================================
   0x02    WRITE     command, address, data words on ``spi_mosi``
   0x03    READ      command, address, one dummy byte, data words on ``spi_miso``
   other             ignored until ``spi_cs_n`` rises
   ======= ========= ==================================================================

Counting the rising ``spi_sclk`` edges from 1 after ``spi_cs_n`` falls, the
fields fall on the edges below. Word ``i`` counts from 0 and belongs to word
address ``A + i``, where ``A`` is the address of the frame. The address wraps
at 0xFFFF.

.. table::

   ============================== ======================== ==================
   Edges                          ``spi_mosi``             ``spi_miso``
   ============================== ======================== ==================
   1 to 8                         command                  0
   9 to 24                        address ``A``            0
   25 to 32, READ                 dummy, ignored           0
   25 + 32i to 56 + 32i, WRITE    data word ``i``          0
   33 + 32i to 64 + 32i, READ     ignored                  word at ``A + i``
   ============================== ======================== ==================

A WRITE takes each word when its 32nd bit has been received and writes it at
most 5 core cycles (registers, scheduler table) or 11 core cycles (IMEM, DMEM)
after that rising edge. A frame that ends in the middle of a word drops the
word. A READ fetches the word at ``A`` after the last address bit, and fetches
word ``A + i + 1`` while word ``i`` is shifted out. A register is therefore
sampled 2 to 5 core cycles after the last address bit or after the last bit
of the word before it, and a READ of ``n`` words reads ``n + 1`` addresses.
Reads have no side effects. The port during resets is specified in
the Madurai-TOHP Specification, section 3.

3.2 Signal timing
-----------------

The pins are synchronized into ``core_clk`` by two flip-flops, which sets the
rules below.

* ``spi_sclk`` is low when ``spi_cs_n`` falls and runs at most at
  ``core_clk`` / 8 (15 MHz), with high and low times of at least 4 core cycles.
* ``spi_mosi`` changes after falling ``spi_sclk`` edges and is stable from
  the falling edge before each rising edge to 2 core cycles after it.
* ``spi_miso`` changes 2 to 3 core cycles (plus the pad delay) after each
  rising ``spi_sclk`` edge of a read's data phase and holds until the next
  change, so the host samples it on the rising edge. Note that this is earlier
  than the falling edge of the usual mode 0 slave.
* ``spi_cs_n`` is high for at least 4 core cycles between frames and for at
  least 8 core cycles after ``rst_n`` rises before the first frame.

3.3 Examples
------------

Writing 0x0FFF_0005 to LINE_CONFIG (word address 0x3002) takes one frame of
56 edges. The configuration is written after edge 56.

.. code-block:: text

   spi_mosi  0x02  0x30 0x02  0x0F 0xFF 0x00 0x05
   edges     1-8   9-24       25-56

Reading ID (word address 0x3000) takes 64 edges. The host drives the command,
the address and a dummy byte, then samples 0x544F_4850 on edges 33 to 64.

.. code-block:: text

   edge      1 2 3 4 5 6 7 8   9 ... 24              25 ... 32   33 34 35 36 37 38 39 40  41 ... 64
   spi_mosi  0 0 0 0 0 0 1 1   0011 0000 0000 0000   dummy       (ignored)
   spi_miso  0 ...                                               0  1  0  1  0  1  0  0   0x4F 0x48 0x50

Keeping ``spi_cs_n`` low after edge 64 reads CONTROL (0x3001) on edges 65
to 96, and so on.

4. Host address map
===================

Host addresses are word addresses. Reads of unused addresses return zero and
writes to them are ignored. The map is listed below.

.. table::

   ================= ======================= =======================================
   Words             Target                  Note
   ================= ======================= =======================================
   0x0000 to 0x03FF  IMEM                    ``imem0`` below 0x0200, ``imem1`` above,
                                             word = instruction word address
   0x1000 to 0x13FF  DMEM                    word ``w`` is processor byte address
                                             4 (``w`` - 0x1000)
   0x2000 to 0x207F  scheduler table         entry ``e`` at 0x2000 + ``e``, entries
                                             past ``SCHED_ENTRIES`` read zero
   0x3000 to 0x30FF  registers               section 5
   ================= ======================= =======================================

IMEM and DMEM are not served during a core reset or a BIST run. An access
sent then waits until the reset or the run ends, and a second one in the
same frame is lost, so the host must not address them until BIST_STATUS shows
the run done and the core reset is cleared.

5. Registers
============

The registers are in the core domain and are reset by ``rst_n`` only, so the
soft resets leave them as they are. The access codes are ``r`` (writes
ignored), ``rw``, ``w1c`` (write one to clear) and ``w`` (reads zero). The
register map is listed below.

.. table::

   ======== ================= ====== ============== ==============================================
   Address  Name              Access Reset          Function
   ======== ================= ====== ============== ==============================================
   0x3000   ID                r      0x544F_4850    "TOHP"
   0x3001   CONTROL           rw     0              enable and soft resets
   0x3002   LINE_CONFIG       rw     0              AU-4 mode and channel enables
   0x3003   STATUS            r      from inputs    line, clock, BIST and configuration state
   0x3004   ALARM             w1c    0              sticky alarms
   0x3005   ALARM_MASK        rw     0              alarms that pull ``irq_n`` low
   0x3006   EVENT_COUNT       r      0              events ended by ECALL
   0x3007   OVERRUN_COUNT     r      0              events stopped at a slot end or a cut
   0x3008   SKIP_COUNT        r      0              valid entries skipped at a cut
   0x3009   FRAME_COUNT       r      0              scheduler frame starts
   0x300A   ABORT_INFO        r      0              last abort
   0x300B   MAILBOX_IN        rw     0              word from the host to the routines
   0x300C   MAILBOX_OUT       r      0              word from the routines to the host
   0x300D   BIST_STATUS       r      0              last BIST run
   ======== ================= ====== ============== ==============================================

The counters are 32 bits wide and wrap. FRAME_COUNT counts all frame starts
of the scheduler, including flywheel frames and restarts after a cut, but not
a phase correction. The bits of the other registers follow.

CONTROL is written as a whole, so a write that sets or clears one bit must
repeat the others. Its bits are listed below.

.. table::

   ====== =================== =====================================================
   Bit    Name                Function
   ====== =================== =====================================================
   0      ``sched_enable``    entries are released while 1
   1      ``rx_soft_reset``   holds the receive domain in reset while 1
   2      ``tx_soft_reset``   holds the transmit domain in reset while 1
   3      ``core_soft_reset`` holds the processor and scheduler in reset while 1
   4      ``bist_start``      writing 1 starts a BIST run, reads 0
   ====== =================== =====================================================

Each write to LINE_CONFIG sends the configuration to both line domains, even
when its value is unchanged. Its request leaves two core cycles after the
register changes, and each line domain loads its copy at the third edge of its
own clock after that. This load is the configuration's arrival, 4 or 5 line
clock edges (42 to 56 ns) after the register changes, or one edge later when
the first synchronizer flop meets the request as it changes. While a domain
has not answered an earlier write, the request to it waits, and leaves at the
third core clock edge after that domain has loaded the earlier copy. This adds
at most 3 line clock edges and 3 core clock edges (64 ns). Writes made in that
time are sent as one, with the last value. STATUS bit 7 or 8 falls at the
core clock edge after the register changes and rises at the third core clock
edge after its domain's copy has arrived. The fields are listed below.

.. table::

   ======== ================== ======================================================
   Bits     Name               Function
   ======== ================== ======================================================
   3:0      ``au4_mode``       bit ``s`` sets STM-1 ``s`` to one AU-4
   27:16    ``channel_enable`` bit 16 + ``k`` enables channel ``k``
   ======== ================== ======================================================

STATUS holds the levels below, synchronized into the core.

.. table::

   ======== ==========================================================================
   Bits     Function
   ======== ==========================================================================
   0        ``rx_los``
   1        OOF, or ``rx_clk`` stopped
   2        LOF
   3        ``rx_clk`` runs
   4        ``add_clk`` runs
   5        BIST done
   6        BIST failed
   7        receive copy of LINE_CONFIG has arrived
   8        transmit copy of LINE_CONFIG has arrived
   27:16    bit 16 + ``k``: channel ``k`` is in LOP or AIS
   ======== ==========================================================================

The clock activity bits follow the monitors of the Madurai-TOHP Specification,
section 11. STATUS bits 16 to 27 follow the receive domain's LOP and AIS
levels at the second core clock edge after those change. A channel's AIS level
changes at the ``rx_clk`` edge ``n`` + 6 and its LOP level at ``n`` + 7, where
``n`` is the edge that samples the first bit of the channel's H2 (of an AU-4,
its first H2), so its STATUS bit follows at most 107 ns (13 core cycles) after
``n``. The LOP that a configuration's arrival gives an enabled channel reaches
its level at the next ``rx_clk`` edge. ALARM bits are set by the events below
and stay set until the host writes a one to them. A set in the same cycle as
the clear wins. ALARM_MASK has the same layout, and ``irq_n`` follows one core
cycle after a change.

.. table::

   ======== ==========================================================================
   Bits     Set by
   ======== ==========================================================================
   0        an event stopped at its slot end or by a cut (also ``alarm_core``)
   1        an event abort (also ``alarm_core``)
   2        STATUS bit 2 rising (LOF entered)
   3        STATUS bit 3 falling (receive clock lost)
   4        STATUS bit 4 falling (add clock lost)
   5        a skipped entry
   31:16    a routine, through CPU_ALARM
   ======== ==========================================================================

ABORT_INFO holds the IMEM word address of the last faulting instruction in
bits 9:0 and its cause in bits 12:10. The causes are listed below.

.. table::

   ====== ==========================================================================
   Cause  Fault
   ====== ==========================================================================
   1      EBREAK
   2      illegal instruction
   3      misaligned load or store
   4      access outside the map, or an I/O access that is not a word
   5      branch or jump target outside IMEM or not word aligned
   ====== ==========================================================================

BIST_STATUS holds bit 0 done, bit 1 failed and, in bits 15:8, one failure bit
per macro in the order ``imem0``, ``imem1``, ``dmem0``, ``dmem1``, ``rf0``,
``rf1``, ``ohb_rx``, ``ohb_tx`` from bit 8 up. The mask is cleared at the start
of each run.

6. Scheduler entries
====================

Each entry is 22 bits wide. The host writes bits 21:0 and reads them with
bits 31:22 at zero. The fields are listed below.

.. table::

   ======== ============ ==========================================================
   Bits     Field        Function
   ======== ============ ==========================================================
   21       valid        the entry is released in its slot
   20:11    start        IMEM word address of the routine's first instruction
   10:8     context      register context of the event
   7:0      argument     value read by the routine from EVENT_ARG
   ======== ============ ==========================================================

7. Processor address map
========================

The processor uses byte addresses. DMEM takes loads and stores of bytes,
halfwords and words at their natural alignment. The I/O regions take word
loads and stores only, and an I/O load costs two more cycles than a DMEM
load. The map is listed below, and any other address aborts the event with
cause 4.

.. table::

   ============================== =============================== ============= ==============
   Bytes                          Target                          Load          Store
   ============================== =============================== ============= ==============
   0x0000_0000 to 0x0000_0FFF     DMEM (``dmem1`` from 0x800)     data          data
   0x1000_0000 to 0x1000_01FF     ``ohb_rx``, latched half        word          ignored
   0x2000_0000 to 0x2000_01FF     ``ohb_tx``, latched half        zero          word
   0x3000_0000 to 0x3000_0017     register window                 word          word
   0x4000_0000 to 0x4000_01FF     scheduler entry ``e`` at 4e     entry         ignored
   ============================== =============================== ============= ==============

Word ``w`` of a buffer region is word ``w`` of the half that the event latched
at its release. Entries past ``SCHED_ENTRIES`` read zero. The register window
holds the words below.

.. table::

   ============= ============== ====== =========================================================
   Address       Name           Access Function
   ============= ============== ====== =========================================================
   0x3000_0000   EVENT_ARG      r      bits 7:0 argument, 14:8 entry index, 17:15 context of
                                       the running event
   0x3000_0004   LINE_STATUS    r      STATUS
   0x3000_0008   CPU_ALARM      w      bits 15:0 set ALARM bits 31:16
   0x3000_000C   MAILBOX_OUT    rw     read by the host at 0x300C
   0x3000_0010   MAILBOX_IN     r      written by the host at 0x300B
   0x3000_0014   FRAME_COUNT    r      FRAME_COUNT
   ============= ============== ====== =========================================================

8. Overhead buffer layouts
==========================

Half ``h`` of each buffer occupies words ``128h`` to ``128h + 127``. Byte lane
``l`` of a word is bits ``8l + 7`` to ``8l``. In both buffers the TOH byte of
STM-1 #1 in row ``r`` and column ``c`` sits in word ``3r + c div 4``, lane
``c mod 4``.

A receive half holds the words below. Words marked "as they pass" are written
when their bytes arrive, so they belong to the frame in which the byte
arrives, and the status words are written after the frame has ended. Words
that are not written keep old contents.

.. table::

   ============ ================================================ =================
   Words        Content                                          Written
   ============ ================================================ =================
   0 to 26      TOH of STM-1 #1, descrambled                     as they pass
   32 + 3k      J1, B3, C2, G1 of channel ``k`` (lanes 0 to 3)   as they pass
   33 + 3k      F2, H4, F3, K3 of channel ``k``                  as they pass
   34 + 3k      lane 0 N1, lane 2 second J1 byte of ``k``        as they pass
   34 + 3k      lane 1 J1 count of ``k`` (0, 1 or 2)             status
   96           bits 3:0 B1 bits in error                        status
   97           bits 6:0 B2 bits in error                        status
   98 + k       bits 4:0 B3 bits in error of ``k``, up to 31     status
   110 + k      pointer status of ``k``                          status
   122          bit 0 receiver left frame, bits 15:8 frame       status
                number bits 7:0
   127          frame number, written last                       status
   ============ ================================================ =================

Path overhead is written only for a channel in NORM. In a frame with a new
pointer value, the path overhead words take the bytes at the places of the new
value from the pointer row on. A path overhead byte that a negative
justification carries in H3 of STM-1 #1 is written to its path overhead word
as well as to the TOH word of H3. The TOH word is written first, and the path
overhead word follows within a few bytes, in the same half. The frame number
counts completed frames from 0 after the receive reset. The pointer status
word holds the fields below.

.. table::

   ======== ==========================================================================
   Bits     Function
   ======== ==========================================================================
   9:0      pointer value
   11:10    state, 0 NORM, 1 LOP, 2 AIS
   12       increment in this frame
   13       decrement in this frame
   14       new value with NDF in this frame
   15       channel enabled
   19:16    frame number bits 3:0
   ======== ==========================================================================

A transmit half holds the TOH bytes of STM-1 #1 to be sent, in words 0 to 26.
The transmit path takes the bytes below and makes the rest itself, so the
other bytes and words 27 to 127 are not used.

.. table::

   ======== ===========================================
   Row      Columns taken from ``ohb_tx``
   ======== ===========================================
   0        6 to 8
   1        1 to 8
   2        0 to 8
   3        none (pointers)
   4        3 to 8
   5 to 8   0 to 8
   ======== ===========================================

9. Access conflicts
===================

The outcome wherever two requests can meet on one address or resource is
given below. Each access is one whole word, so no access sees half of another.
The host has no path to the overhead buffers.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Resource
     - Requests
     - Outcome
   * - DMEM word
     - host, processor
     - The host access takes the port for one cycle with the pipeline frozen
       (the Madurai-TOHP Specification, section 9.3), so processor accesses before it see
       the old word and those after it the new one. Which processor access
       comes first is free, because it depends on the SPI timing.
   * - IMEM word
     - host, instruction fetch
     - As for DMEM. Instructions fetched before a host write keep the old
       word, so a routine rewritten while it runs can execute a mix of both.
       The host changes a routine only while no valid entry starts it or the
       scheduler is disabled.
   * - scheduler entry
     - host write, host read, processor read, release
     - A host write is taken in the cycle it is requested, and a processor
       read in that cycle returns the old entry. A processor read goes before
       a host read of the same cycle, which waits one cycle. The release of
       entry ``k`` uses all writes taken before the first cycle of slot
       ``k``, and a later write counts from the next frame.
   * - ``ohb_rx`` half
     - ``rx_capture`` on port A, events on port B
     - The line side writes the other half, except that a new frame's bytes
       go into the older half shortly before the receive toggle flips
       (the Madurai-TOHP Specification, section 8). An event that reads
       that half then may see new bytes, and a read of the word being written
       in that cycle returns undefined data. The scheduler's idle tail keeps
       events out of this window while the scheduler follows the receive
       frame.
   * - ``ohb_tx`` half
     - ``tx_framer`` on port A, events and the copy on port B
     - The core writes the half that the add path takes after its next flip,
       so the two do not meet. An event that latched the old half just before
       a flip ends more than 12 us before that half is read.
   * - ``ohb_tx`` port B
     - processor stores, half copy
     - A store always takes the port, and the copy waits. The copy starts only
       after the event that ran at the flip has ended, and it skips each word
       that an event stored into the new half since the flip, also after
       reading it, so no store is overwritten by the copy.
   * - MAILBOX_OUT
     - processor write, host read
     - A host read sampled in the cycle of the write returns the old value.
   * - ALARM
     - chip or routine set, host clear
     - A set in the same cycle as the clear wins.
   * - IMEM, DMEM, buffers
     - BIST, functional ports
     - A BIST run holds the scheduler and both line domains and waits for the
       running event to end, so no functional port is enabled while BIST_EN
       is high. Host accesses to IMEM and DMEM wait for the end of the run.
