.. ----------------------------------------------------------------------------
.. spec.rst : specification of the Madurai-TOHP chip
.. ----------------------------------------------------------------------------

=================================
Madurai-TOHP Specification
=================================

1. Design
=========

Madurai-TOHP terminates and processes the overhead of one STM-4 line
(622.08 Mbit/s, one byte per 77.76 MHz clock) for a multiplexer line card. It
is a complete chip in IHP SG13G2, built as one flat level named ``tohp`` with
75 pads, eight SRAM macros and a 120 MHz core clock.

The receive path aligns and frames the line, descrambles it, checks B1, B2 and
B3, interprets the AU pointers of 12 AU-3 or 4 AU-4 channels and hands each
byte to the mapper on the drop bus, marked with SPE and J1. The transmit path
takes the mapper's add bus, generates the pointers and B1, B2 and B3, inserts
the section overhead, scrambles and sends the line. Overhead bytes pass between
the line paths and an RV32I processor through two double-buffered two-port
SRAMs. A scheduler releases one processor routine (an event) into each of the
``SCHED_ENTRIES`` slots of each 125 us frame. A host reaches the registers,
the program and data memories and the scheduler table over SPI, and a test
controller runs memory BIST on all eight macros. The ports, registers and
address maps are specified in ``doc/interface.rst``.

The processing model follows the thesis "Verification Issues of Virtual
Components in System-on-a-Chip (SOC) Designs" (M. Stadler, ETH Zurich, 2000)
in two places. Its section 4.2.5 rejects a fixed polling order for a central
overhead processor, because frequency adaptation changes the order in which
overhead events arrive, and schedules the processor with rate-monotonic
interrupts instead. This chip removes the cause rather than the order. The
overhead buffers collect a whole frame's overhead into one half, so each
routine finds its bytes in place at a fixed time, and a fixed table of slots
per frame replaces the interrupt controller. Section 4.3 of the same thesis
weighs register saving against register windows for fast context switches and
finds windows fast but costly in flip-flops. Here eight register contexts are
held in two SRAM macros, so a switch costs no cycle and the storage stays in
macros. As in section 4.3, all memory interfaces are registered, data hazards
are resolved by bypasses and stalls, and an interface may stall the pipeline.
Unlike that processor, branches have no delay slot.

The chip contains the units below, one RTL module each, with SRAMs, clock
gates, clock buffers, synchronizers and pads behind wrappers (``tohp_*``).

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Clock
     - Function
   * - ``rx_framer``
     - rx
     - bit alignment, A1/A2 framing, OOF and LOF, descrambling, B1 and B2
   * - ``rx_pointer``
     - rx
     - pointer interpretation and drop bus marking, one engine for all 12
       channels, B3 check
   * - ``rx_capture``
     - rx
     - overhead bytes and per-frame status into ``ohb_rx``, receive toggle
   * - ``tx_add``
     - add
     - add bus framing from the C1 marker, J1 offsets, 48-byte delay
   * - ``tx_pointer``
     - add
     - pointer generation, justification, AU-AIS, B3 insertion
   * - ``tx_framer``
     - add
     - TOH insertion from ``ohb_tx``, B1 and B2, scrambling, transmit toggle
   * - ``tx_clock_control``
     - add
     - enable of the transmit root clock gate
   * - ``cpu``
     - core
     - RV32I pipeline with IMEM, DMEM and register file macros, host access
   * - ``sched``
     - core
     - event table, slot timer, frame flywheel
   * - ``io_fabric``
     - core
     - processor I/O bus to ``ohb_rx``, registers and table
   * - ``ohb_tx_copy``
     - core
     - port B of ``ohb_tx`` and the half copy after each transmit flip
   * - ``host_spi``
     - core
     - SPI slave oversampled by ``core_clk``, host bus
   * - ``regs``
     - core
     - control, status, alarms, counters, mailboxes
   * - ``test_ctrl``
     - core
     - BIST start and hold, March C- engine
   * - ``reset_ctrl``
     - all
     - domain and crossing resets
   * - ``config_sync``, ``frame_sync``, ``clock_monitor``
     - all
     - line configuration, frame toggle and clock activity crossings

2. Clocks
=========

The three input clocks are mutually asynchronous. Each line clock travels with
its bus. The receive clock enters with the receive line on the west edge and
leaves as ``drop_clk`` with the drop bus on the east edge. The add clock
enters with the add bus on the east edge and leaves as ``tx_clk`` with the
transmit line on the west edge.

.. table::

   ============ ============= ========== ==========================================
   Clock        Pad           Period     Domain
   ============ ============= ========== ==========================================
   ``core_clk`` south, input  8.333 ns   processor, memories, scheduler, SPI,
                                         registers, BIST
   ``rx_clk``   west, input   12.860 ns  receive path, port A of ``ohb_rx``
   ``add_clk``  east, input   12.860 ns  transmit path, port A of ``ohb_tx``
   ``drop_clk`` east, output  rx_clk     forwarded with the drop bus
   ``tx_clk``   west, output  add_clk    forwarded with the transmit line
   ============ ============= ========== ==========================================

Each forwarded clock leaves from the branch that clocks its bus output
registers. ``drop_clk`` runs whenever ``rx_clk`` runs. ``tx_clk`` is taken
behind the transmit root clock gate, so it stays low while no channel is
provisioned and during a transmit reset (section 12).

2.1 Clock trees
---------------

Each input clock has one tree, built by the flow's own scripts
(``flow/cts/clock_gates.tcl`` and ``flow/cts/post_cts.tcl``). The flow's tree
builder is not run. Each clock pad drives a ``sg13g2_buf_16`` at the core edge
in front of it. From there the trunk divides the gates and taps that it feeds
into at most four groups, and each group into at most eight, with a buffer
sized from its load at the centre of each group and a ``sg13g2_buf_16``
repeater every 700 um along the way.

The root clock gates stop whole domains or blocks: the processor with its
memories, the BIST engine, the transmit domain, the receive framer, the
pointer engine with its stages and channel banks, the capture side and chain,
the scheduler's table, read select and event side, the host port, the I/O
fabric and the transmit copy (every gate with more than 64 sinks, counted
through the gates below it). A root gate whose farthest load lies more than
1.5 mm from the centre of its loads is copied once for each cluster of them,
so the transmit domain has one gate for the framer's band and one for the add
port by the east pads. A gate on a trunk whose gating check, and that of every
gate below it, has at least 6 ns with ideal clocks on the placement sits at
the trunk's start, by the core edge in front of its pad, so that the trunk
stops with the gate in standby. The other gates sit at the centre of their
loads, and a gate at a trunk's start goes back to its loads when its gating
check at the slow corner falls below 0.5 ns once the tree is built and the
design repaired, since the enable reaches the trunk's start over a wire
that placement's repair did not buffer. The finer
gates (scheduler entries, register banks, pointer channel banks, byte slots,
configuration copies) hang on the trees like registers.

Every gate drives one buffer beside it, because the gate cell keeps the slew
target only up to about 27 fF. Below that buffer the nodes of the tree sit at
the centres of even parts of the sinks, so a gate of N sinks gets
ceil(log8 N) levels wherever its sinks lie. A leaf drives at most eight sinks
(the library's fanout limit) within 400 um of wire span, and a leaf whose
sinks could only be joined round an SRAM, or through a channel narrower than
50 um between two SRAMs, is cut, below its node, into as many leaves as its
sinks need. Each cell is sized from its load at
the placement estimate, a leaf for 120 ps of output slew (``sg13g2_buf_4`` up
to 100 fF, ``sg13g2_buf_8`` up to 200 fF, ``sg13g2_buf_16`` up to 400 fF) and
an inner node for 80 ps (60, 130 and 270 fF). A node whose branch crosses an
SRAM gets a ``sg13g2_buf_16``. The registers and macros that a pad reaches
without a gate are cut into groups of at most 400 um reach, and each group
gets a tree of the same kind, whose root (a tap) joins the trunk like a gate.

No delay cell or dummy load balances the branches. The depth of a branch
follows from its sink count, and the trunk runs straight from the pad to each
group. The registers on the paths of the line ports are the exception,
because sign-off holds them within 0.5 ns of their clock's mean arrival. A
leaf that clocks such a register more than 0.3 ns before the mean gets a
``sg13g2_buf_4`` in front of it, one at a time, until it comes within 0.3 ns.
Release 2.4 (run ``route-23``) has 232 gates, 19 of them at their trunk's
start and none gone back to its loads, 6, 4 and 1 taps on ``core_clk``,
``rx_clk`` and ``add_clk``, and 48 such levels in front of line port
leaves.

The SRAM clock pins are sinks of their trees like registers, each taken at its
place on the SRAM's pin edge. They get no lead over the registers that capture
their read data, so the SRAM read paths have only the margin of section 16,
which must also cover the clock skew between the pin and its capture register.
In ``route-23`` the worst setup path at the slow corner is itself an SRAM
read path, from ``imem1``'s read data to its BIST capture register (+0.781
ns on sign-off's extraction), so every SRAM read path has at least that
slack.

A forwarded clock leaves from the leaf that clocks most of its bus's output
registers, so clock and data share the tree up to the leaf. The pins need
1.0 ns of hold after the forwarded edge, which clock-to-output alone does not
give, and a data pad falls up to 0.45 ns faster than the clock pad rises.
Six ``sg13g2_dlygate4sd3_1`` cells in front of each forwarded data pad add
about 1.6 ns at the fast corner and 3.6 ns at the slow corner, within the
setup budget of section 16.

The flow times with the test pins free (mode ``flow`` of the SDC), so that
repair sees the scan shift paths as well. With both corners loaded in one
session, a forwarded clock's latency mixes the corners, so the flow leaves
the forwarded buses untimed and sign-off checks them one corner at a time.

2.2 Repair after routing
------------------------

Before global routing, each run of three or more buffers in series on a
setup path under 0.45 ns, each buffer the only load of its input net and
driving one pin, is taken out where the hold slack after the run exceeds
60% of its slow-corner delay by 100 ps (``flow/route/series_buffers.tcl``).
The setup repair of the tree stage can leave such runs, which only add
delay, and the global router's session cannot remove a buffer.

Also before global routing, each SRAM input whose net spans more than 150
um (half-perimeter of its pins) gets an ``sg13g2_antennanp`` diode at its
pin (``flow/route/macro_diodes.tcl``; 404 in ``route-23``). The router's
antenna check counts a driver that only a higher metal joins to the gate;
the strict antenna deck counts only a diode or driver that the lower metals
join, and with the diodes from 300 um it read up to 265.5 against 200 on
such nets in ``route-20``.

After detailed routing and the antenna rounds, the router's session writes
a copy of the routed database, and a process of its own extracts the copy
with the kit's rules, scales capacitance by 1.12 at the slow corner and 0.88
at the fast one as sign-off does, and reports setup, hold and the slew and
capacitance limits of core pins (``flow/eco/check.tcl``). The copy is used
because extraction in the router's session drops the router's patches.

When anything misses, a repair round in the router's session reads that
extraction, sizes up the driver of each listed slew or capacitance miss by
up to two drive steps, does the same for the driver of each pin with more
than 0.35 ns of slew on a setup path under 0.45 ns, putting a buffer beside
a driver that has no larger size, and repairs setup with a margin of 0.45
ns and hold with a margin of 50 ps. Up to three rounds run, while setup
reads under 0.45 ns or hold under 0.07 ns on the copy's extraction, or a
slew, capacitance or fanout limit misses at a core pin (``ECO_ROUNDS``,
``TOHP_ECO_SETUP_TARGET``, ``TOHP_ECO_HOLD_TARGET``).
Only new and resized cells move in legalization, the change is routed in the
same session, and the copy is checked again. Design repair is left out of
the round, because in the router's session it works on wire-load models.
The round is on by default (``TOHP_ROUTE_ECO`` in ``flow/config.mk``).

3. Resets
=========

The pad ``rst_n`` resets all three domains. Each domain has a reset
synchronizer with asynchronous assertion and release two clock edges after the
request ends. A soft reset bit per domain in CONTROL (``doc/interface.rst``)
resets that domain alone while the others keep running. The bits are levels,
so a domain stays in reset until the host clears its bit. The BIST run holds
both line domains in reset in the same way (section 13).

A reset of either domain also clears both ends of each crossing between the
two, through reset synchronizers in each domain, so no toggle is left at a
stale phase, and the configuration handshake sends the line configuration
again. The core ends of the two frame toggles are the exception. Their
synchronizers and level registers, and the arming of the receive edge
detector, are cleared by the pad reset alone, so they keep following the
toggles through a core, receive, transmit or BIST reset, and only the edge
detectors' pulses are held by those resets. Sections 8.1 and 8.2 give, for
each reset, which toggle edges copy or align the scheduler and which halves
the core uses after it. The table below lists what a reset of each domain
alone does.

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 32

   * - Reset
     - Request
     - Cleared
     - Kept
   * - pad
     - ``rst_n`` low
     - everything
     - macro contents
   * - core
     - CONTROL bit 3
     - processor pipeline (a running event is dropped, with no overrun),
       scheduler timing,
       I/O decode, transmit copy sequence, core ends of all line crossings but the
       frame toggles' synchronizers and levels and the receive arming
     - SPI port, registers and counters, scheduler table, test controller,
       defect synchronizers, clock monitors, synchronizers and levels of both
       frame toggles, receive arming, the transmit copy's destination half
       and record of current words, contents of IMEM, DMEM and the register
       file
   * - receive
     - CONTROL bit 1, BIST
     - framer, pointer interpreter, capture, receive toggle and frame pulse,
       line copy of the configuration, both ends of the other receive
       crossings
     - ``ohb_rx`` contents, ``drop_clk``, receive clock monitor, core end of
       the receive toggle (its level follows the cleared toggle, and the
       arming stays)
   * - transmit
     - CONTROL bit 2, BIST
     - add framing, pointer generator, framer, transmit root gate, transmit
       toggle and frame pulse, line copy of the configuration, both ends of
       the other transmit crossings
     - ``ohb_tx`` contents, transmit clock monitor, core end of the transmit
       toggle (its level follows the cleared toggle)

No port accepts a transfer while the logic behind it is in reset. The SPI port
ignores all frames during the pad reset, and a frame that is under way when
the reset ends is ignored until ``spi_cs_n`` has been high. During a core reset
the SPI port keeps serving the registers and the scheduler table, but IMEM and
DMEM are not served (the Madurai-TOHP Interface, section 4). The receive path
ignores ``rx_data`` during its reset and drives ``drop_data`` at zero with
``drop_spe`` and ``drop_j1`` low. The transmit path ignores the add bus during
its reset, drives ``tx_data`` at zero and stops ``tx_clk``.

Leaving reset, each domain starts as follows. The core starts a flywheel frame
in its first cycle and releases entry 0 if the scheduler is enabled. The
receive path searches for frame and marks the drop bus only once the line
configuration has arrived and its pointers are found (section 6). The transmit
path opens its root gate when the configuration arrives, waits for a C1 marker
on the add bus and starts the line at the next frame start. Its first frame
carries zero in the bytes taken from ``ohb_tx`` (section 8).

4. Modes
========

The chip has three modes, selected by the pins in the table below.

.. table::

   ========= ============= =========== ============= =====================================
   Mode      ``test_mode`` ``scan_en`` ``bist_mode`` Clocks
   ========= ============= =========== ============= =====================================
   ``func``  0             0           0             as in section 2
   ``shift`` 1             1           0             all three clock pads at 25 MHz
   ``bist``  0             0           1             as in ``func``, BIST on ``core_clk``
   ========= ============= =========== ============= =====================================

``test_mode`` and ``bist_mode`` may change only while ``rst_n`` is low.
``scan_en`` may change at any time while ``test_mode`` is high, so a pattern is
loaded, captured at 25 MHz with ``scan_en`` low, and unloaded. In
``test_mode`` all clock gates are open and all domain resets follow
``rst_n`` directly.

5. Line format
==============

A frame holds 9 rows of 1,080 bytes (9,720 bytes in 125 us). Rows are indexed
0 to 8 and byte ``b`` of a row 0 to 1,079. Byte ``b`` belongs to STM-1
``s = b mod 4`` at STM-1 column ``c = b div 4``. Columns 0 to 8 (``b`` below
36) hold the transport overhead (TOH) and the rest is payload. Channel
``k = 3s + a`` is AU-3 number ``a`` of STM-1 ``s``. An STM-1 set to AU-4 mode
carries channel ``3s`` only, and its channels ``3s + 1`` and ``3s + 2`` are
unused. The hardware uses the overhead positions below.

.. table::

   ======================= ====== ==================== =====================================
   Bytes                   Row    Position             Value
   ======================= ====== ==================== =====================================
   A1                      0      ``b`` 0 to 11        0xF6
   A2                      0      ``b`` 12 to 23       0x28
   J0 (C1 marker place)    0      ``b`` 24
   B1                      1      ``b`` 0              BIP-8
   H1, H2, H3 of AU-3      3      ``c`` = a, 3 + a,
                                  6 + a
   H1, H2 of AU-4          3      ``c`` 0, 3           pointer
   H1*, H2* of AU-4        3      ``c`` 1, 2 and 4, 5  0x93, 0xFF
   H3 of AU-4              3      ``c`` 6 to 8
   B2                      4      ``b`` 0 to 11        BIP-96
   ======================= ====== ==================== =====================================

The scrambler is frame-synchronous with polynomial 1 + x^6 + x^7. Its state is
set to all ones at row 0, ``b`` 36, and its sequence is applied MSB first to
all bytes except the first 36 bytes of row 0. B1 is the BIP-8 over all bytes
of the previous frame as scrambled. B2 byte ``j`` is the even parity over the
bytes of the previous frame before scrambling with ``b mod 12 = j``, leaving
out the TOH bytes of rows 0 to 2.

The pointer word H1H2 is ``NNNN SS IDIDIDIDID`` with NDF ``0110`` normal and
``1001`` enabled, ``SS = 10`` and a value of 0 to 782. An AU-3 owns the payload
columns with ``(c - 9) mod 3 = a`` (87 a row). Its offset 0 is its first
payload byte of row 3 after H3, and offsets run through rows 3 to 8 and rows 0
to 2 of the next frame (783 places). J1 sits at the offset given by the
pointer. An AU-4 owns all payload columns of its STM-1 (261 a row) and offset
``p`` is the group of three bytes at payload position ``3p``. The path
overhead (J1, B3, C2, G1, F2, H4, F3, K3, N1) runs down the column of J1.

A positive justification puts stuff into the byte (AU-4, the three bytes) of
offset 0 and inverts the I bits (9, 7, 5, 3, 1) of that frame's pointer. A
negative justification carries VC data in H3 and inverts the D bits (8, 6, 4,
2, 0). The new value holds from the next frame.

6. Receive path
===============

6.1 Framing and section parity
------------------------------

Bit 7 of ``rx_data`` is the first bit on the line. The framer looks for 12 A1
bytes followed by 12 A2 bytes at each of the eight bit offsets. A pattern found
while hunting sets the offset and the frame position. The receiver is in frame
(OOF low) when the full pattern is found again at the same place one frame
later. If it is not found there, the framer hunts again from that point. The
receiver goes out of frame after four consecutive frames whose pattern is
wrong. LOF is set when OOF has lasted 24 frames (3 ms) and is cleared when in
frame has lasted 24 frames.

``rx_los`` is synchronized into the receive domain. Its assertion forces OOF
at once, blanks the drop bus and stops the framer clock one cycle later
(review finding R17). Because the framer clock is stopped, LOF does not
advance under LOS. When ``rx_los`` falls the framer hunts again.

B1 and B2 are checked against the received B1 and B2 bytes. The count of
bits in error per frame (0 to 8 for B1, 0 to 96 for B2) is stored in the
receive overhead buffer.

6.2 Pointer interpretation
--------------------------

One engine serves the 12 byte-interleaved channels and keeps a state per
channel. Each enabled channel's pointer is evaluated once per frame at its H2
(an AU-4 at its first H1/H2 pair). The NDF counts as enabled or normal when at
least 3 of its 4 bits match, and the I or D bits count as inverted when at
least 3 of the 5 differ from the current value. No pointer is evaluated while
the receiver is out of frame or under LOS, and the channel states hold until
it is back in frame. The channel states follow the rules below.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - State
     - Pointer seen
     - Result
   * - NORM
     - NDF enabled, value in range
     - new value at once (NDF flag)
   * - NORM
     - NDF normal, I bits inverted and D bits not, no adjustment in the three
       frames before
     - increment, value + 1 modulo 783
   * - NORM
     - NDF normal, D bits inverted and I bits not, no adjustment in the three
       frames before
     - decrement, value - 1 modulo 783
   * - NORM
     - NDF normal, in range, equal to the value
     - no change
   * - any
     - NDF normal, in range, another value, three frames running with the
       same value
     - new value, state NORM
   * - NORM, AIS
     - 8 consecutive invalid pointers, or 8 consecutive NDFs
     - LOP
   * - NORM, LOP
     - 3 consecutive AIS indications (H1H2 all ones)
     - AIS
   * - AIS
     - NDF enabled, value in range
     - new value, state NORM

An invalid pointer is any pointer that no other row covers, and a pointer with
NDF normal and an in-range value other than the current one counts as invalid
as well (ITU-T G.783), also while it is counted towards a new value. The two
counts of the LOP row are kept apart. Each starts again at any pointer that
it does not count, and the count of invalid pointers also at an accepted new
value, so an NDF ends a run of invalid pointers. Where the eighth invalid
pointer is also the third equal new value, the new value is accepted and the
channel stays in NORM.

While a channel is in NORM and enabled, its VC bytes are driven with
``drop_spe`` high and its J1 byte with ``drop_j1`` high as well. H3 belongs to
the VC in a frame with a decrement, and the byte after H3 is left out of it in
a frame with an increment. In LOP, in AIS or while disabled the channel's bytes
pass with both markers low. ``drop_j1`` with ``drop_spe`` low marks the J0
place (row 0, ``b`` 24) as the C1 marker. While out of frame, under LOS, during
a receive reset and until the line configuration has arrived, ``drop_data`` is
zero and both markers are low.

The B3 check computes the BIP-8 of each VC from its J1 up to the byte before
the next J1 and compares it with the B3 byte of the next VC. A VC that was not
marked from its J1, or that a new pointer value cut short, is not checked.
The bits in error are counted into the frame in which the B3 byte arrives.

A byte on ``rx_data`` whose first bit is sampled at ``rx_clk`` edge ``n``
appears on ``drop_data`` after edge ``n + 8``.

A line configuration arrives in the receive domain at one ``rx_clk`` edge (the
Madurai-TOHP Interface, section 5). There every channel whose enable bit
changes, either way, or whose STM-1's AU-4 bit changes, returns to its start
state. An enabled channel that no AU-4 leaves unused is then in LOP from that
arrival, before its pointer has been evaluated once, so STATUS and its pointer
status word show LOP, and its bytes pass with ``drop_spe`` low, until three
equal pointers have been found. A disabled channel, and a channel that an
AU-4 leaves unused, holds no state and never shows LOP or AIS. A write that
leaves a channel enabled, with its STM-1's AU-4 mode unchanged, leaves the
channel's state as it is. The drop bus follows a new configuration from the
byte whose first bit is sampled 5 edges before its arrival, so bytes already
on their way to ``drop_data`` take it as well.

6.3 Capture
-----------

``rx_capture`` writes the descrambled TOH of STM-1 #1, the path overhead of
each enabled channel and, after the end of each frame, the frame's status
words into ``ohb_rx``. The layout is given in ``doc/interface.rst`` and the
halves in section 8. Because a pointer that moves across offsets 521 and 522
can put no J1 or two J1 bytes of a channel into one frame, each channel's J1
count is stored with both J1 bytes (review finding R11).

7. Transmit path
================

The add bus has the format of the drop bus. ``add_j1`` high with ``add_spe``
low marks the C1 place (row 0, ``b`` 24), and each marker sets the add frame
phase at once while a channel is provisioned. ``add_spe`` marks VC bytes and
``add_j1`` with ``add_spe`` marks J1. In an AU-4 only the first byte of each
group of three may carry J1. The values of the TOH bytes on the add bus are
ignored. ``add_spe`` is read only at H3, at the byte after H3 and with
``add_j1``. Every other payload byte of a provisioned channel is taken as VC
data whatever ``add_spe`` shows.

The bus is delayed by 48 bytes, so a justification at H3 is known before H1
and H2 of the same frame are sent (review finding R12). Each channel's pointer
is decided at its positive stuff opportunity from the J1 seen in the frame
before, by the rules below in order.

#. ``add_spe`` high on H3 (AU-4, the first H3 byte) gives a negative
   justification, signalled with the D bits inverted in the same frame.
#. ``add_spe`` low on the first byte after H3 gives a positive justification,
   signalled with the I bits inverted in the same frame.
#. A J1 at another offset than expected gives the new value with NDF
   enabled. A J1 move in a frame with a justification goes out one frame
   later.
#. Otherwise the pointer is repeated with NDF normal.

A justification is taken only from a channel that carried a J1 in the frame
before, so the first frame after the line starts signals none. A
justification before the first NDF after a line start refers to the
generator's last value, 0 after a reset. H3 carries zero, except in a
negative justification, where it carries the VC byte of that place from the
add bus. The stuff byte of a positive justification carries the add bus byte.
An AU-4 sends 0x93 and 0xFF in H1* and H2*. A disabled channel sends AU-AIS,
all ones in H1, H2, H3 and all payload bytes. The B3 byte of each VC is
replaced by the BIP-8 of the previous VC as sent, in H3 as well.

The framer then inserts the section overhead as listed below, scrambles and
sends the line.

.. table::

   ============================================ ==================================
   Bytes                                        Sent
   ============================================ ==================================
   A1, A2 of all four STM-1s                    0xF6, 0x28
   B1 (row 1, ``b`` 0)                          BIP-8 of the previous frame
   B2 (row 4, ``b`` 0 to 11)                    BIP-96 of the previous frame
   pointer row (row 3, ``b`` 0 to 35)           from the pointer generator
   other TOH of STM-1 #1                        from ``ohb_tx``
   other TOH of STM-1 #2 to #4                  0x00
   ============================================ ==================================

The line starts at the first frame start after a channel is provisioned and a
C1 marker has framed the add bus. ``tx_data`` is zero before that and from the
moment the last channel is withdrawn. A byte sampled on the add bus at
``add_clk`` edge ``n`` appears on ``tx_data`` after edge ``n + 51``.

8. Overhead buffers
===================

Each overhead buffer is a 256x32 two-port SRAM split into two halves of 128
words. One half belongs to the line side and the other to the core, and a
frame toggle in the line domain, synchronized into the core, tells which is
which. Each event latches the core's half of each buffer when it is released,
so its accesses stay in one half for the whole event.

``rx_capture`` writes the bytes of receive frame ``N`` into half ``N mod 2``
as they arrive, where ``N`` counts completed frames since the receive reset.
At the start of frame ``N + 1`` it writes the status words of frame ``N``
into the same half, with word 127 last, and then flips the receive toggle. The
core's half is the complement of the synchronized toggle, which is the last
completed frame. The synchronized toggle edge is the receive frame pulse that
starts the scheduler frame (section 10). A frame is captured only when it
starts in frame with the configuration present. A frame that loses frame
midway is completed at the next frame start with the OOF bit of its status
set.

Note that a captured new frame's bytes go into the older half from the
frame start on, about 60 ``rx_clk`` cycles before the toggle flips (section
10.2), and that a frame that is not captured writes none. An event that still
reads that half then can see bytes of the new frame. In normal operation this
falls into the idle cycles at the end of the scheduler frame.

``tx_framer`` reads the half named by the transmit toggle at each frame start
and flips the toggle after reading the last buffer byte of row 8 (``b`` 32),
about 1,048 bytes (13.5 us) before its next frame. The core writes the other
half, which the add path takes from the frame after the next flip. Each event
therefore finishes its stores long before that half is read (review finding
R10). The first flip after the line starts, after the pad reset, a transmit
reset or BIST, starts the use of the buffer, and the frame before it carries
zero in the buffer bytes. A line start after a withdrawal of every channel
sends the buffer from its first frame.

The add frame and the scheduler frame drift apart, so there can be two flips
without a release in between. After each flip, once the running event has
ended, ``ohb_tx_copy`` copies words 0 to 26 of the finished half into the new
write half and skips each word that an event has stored there since the flip
(review finding R16). The copy takes three cycles a word, and processor stores
have priority over it on port B.

8.1 Transmit toggle across resets
---------------------------------

The core end of the transmit toggle is a two-flop synchronizer and a level
register, whose complement is the core's write half, followed by an edge
detector, whose pulse starts the copy. The synchronizer and the level register
are cleared by the pad reset alone. The edge detector's pulse is held in reset
during the pad reset, a core reset, a transmit reset and BIST. Every edge that
the detector sees outside reset is a flip of ``tx_toggle`` and copies, the
first flip after a reset included (review finding R19).

``ohb_tx_copy`` keeps the copy's destination half and, for each of words 0 to
26, one bit that tells whether the word's current value (its last store, or
the value last copied where no event stored it) lies in the destination or
in the other half. A store into the destination or a copied word sets its
bit, and the copy copies each word whose bit is clear. A flip swaps the roles
of the two halves, so it inverts every bit. Only the pad reset resets the
bits and the destination, to every bit set and half 1. Inside a core reset they follow the write
half, each flip inverting the bits as it would outside, while the copy
sequence is held in reset and starts again from word 0 as the core leaves
it. A flip inside a core reset, and the rest of a copy that a core reset cut
short, are therefore copied as the core leaves reset, without overwriting a
word stored since the flip.

The edge detector's pulse leaves its reset two core cycles after the rest
of the core, because its reset also follows the transmit domain's. From the
start of a core reset until the first edge at which a move of the write half
can come with the pulse, ``ohb_tx_copy`` takes every move as a flip, inverts
the bits and starts its sequence again from word 0. A level change that reaches
the core in the first cycles after a core reset is therefore copied as one
inside it, and a later one comes with its pulse, so a flip is copied
however the end of the reset falls against it.

After any core reset the write half holds every word's current value once
that copy has ended, and the add frame after the first flip after that sends
it. A frame sent after a flip inside a core reset, or after one that comes
before that copy has ended, can carry its half's older contents in the words
that no event stored since the flip before. A transmit reset or BIST moves
the write half without a flip and sets every bit, so nothing is copied. A
transmit reset that begins inside a core reset, or before that edge after
it, with ``tx_toggle`` at 1 moves the write half as a flip would, and the
current words are then copied into half 1.

The table below lists what each
reset does to the toggle, which flip copies first after it and which half the
first event after it writes.

.. list-table::
   :header-rows: 1
   :widths: 16 40 18 26

   * - Reset
     - Toggle and write half
     - First copy
     - Release 1.1
   * - pad
     - ``tx_toggle`` and the level cleared, the core writes half 1
     - first flip
     - first flip only armed, second flip copied
   * - core, ``tx_toggle`` at 1
     - toggle kept, the level follows it through the reset, the write half
       changes only with a flip inside the reset
     - a flip inside the reset, or the rest of a copy that the reset cut
       short, as the core leaves it, else the first flip after the reset
     - level cleared, its edge on leaving reset armed, first flip copied
   * - core, ``tx_toggle`` at 0
     - as with the toggle at 1
     - as with the toggle at 1
     - first flip only armed, second flip copied
   * - transmit
     - ``tx_toggle`` cleared, the level follows it to 0 while the detector is
       held, the core writes half 1
     - first flip after the line starts
     - first flip only armed, second flip copied
   * - receive
     - no change on the transmit side
     - next flip
     - the same
   * - BIST entry
     - both line domains held in reset, ``tx_toggle`` cleared, stores and
       copy stopped, both halves left at zero
     - none until exit
     - the same
   * - BIST exit
     - the line starts again, the core writes half 1
     - first flip
     - first flip only armed, second flip copied

A transmit reset clears ``tx_toggle`` at once, and the level follows it within
three core cycles, while the reset's own synchronizer still holds the edge
detector, so the fall of the level is never taken for an edge. When the toggle
stood at 1, the core's write half changes from 0 to 1 at the reset without a
copy. The words that events stored into half 0 since the last flip are then
never sent, and the first copy overwrites them unless an event stores them
again after the reset.

In releases 1.1 to 2.0 the detector keeps no record of the last level, so a
flip of ``tx_toggle`` inside a core reset changes the write half with no copy,
and a core reset that comes while a copy runs ends that copy early for good
(review finding R24). From the next flip on, the words that no event stores
again carry the overhead that was sent before that flip. In releases 2.1 and
2.2 the detector kept the last level whose copy had ended, and a core reset
cleared the copy's record of words stored since the flip. A copy that a core
reset cut short was then made again from word 0 over the words stored since
the flip, and when the reset also spanned the next flip neither copy was
made. A core reset
requested over SPI lasts at least the 56 ``spi_sclk`` edges of the CONTROL
write that clears it, 4 us at 15 MHz and 56 us at 1 MHz, so in those releases
a reset of 56 us meets a flip or a copy in about 45% of cases. In release
2.3 a move of the write half was taken as a flip only until the first edge
after the core reset, while the pulse left its reset two cycles later. A
level change that reached the core in the first three cycles after a core
reset was then neither copied as one inside the reset nor seen by the
detector, and the words that no event stored again carried older overhead
from the next flip on. The Madurai-TOHP Integration Notes, section 6, give
the host rule for releases 1.1 to 2.3.

In release 1.1 the synchronizer and the level register were cleared with the
edge detector by every reset of either domain, and the first edge after a reset
only armed the detector. After the pad reset, a transmit reset, BIST and a core
reset with the toggle at 0, the write half therefore changed at the first flip
without a copy, and the overhead that events had stored before that flip was
replaced one flip later by the older contents of the other half, or by zero
after BIST. After a core reset with the toggle at 1, the level rose on leaving
reset, which armed the detector without a copy and so kept the words stored
before the reset, and the first flip copied, as in release 1.2.

8.2 Receive toggle across resets
--------------------------------

The core end of the receive toggle has the same parts as the transmit end.
The complement of its level is the core's read half, and its pulse is the
receive frame pulse, which aligns the scheduler frame (section 10.2). The
synchronizer, the level register and the arming of the edge detector are
cleared by the pad reset alone. The pulse is held in reset by
``core_rx_rst_n`` during the pad reset, a core reset, a receive reset and
BIST, and after a core reset it is released two core cycles after the rest of
the core. The first edge after the pad reset only arms the detector, because
the receive side may leave reset in mid-frame. Every later edge that the
detector sees outside reset gives a pulse, and an edge inside a reset only
moves the level. The receive side flips only after a frame that it captured
from its start, so the first flip after a core, receive or BIST reset ends a
whole frame and aligns the scheduler at once (review finding R23).

The table below lists, for release 1.3, what each reset does to the receive
toggle and level, which flip gives the first pulse and which half the first
event after the reset reads. After a core reset that event is entry 0 of the
flywheel frame that starts when the core leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 18 26

   * - Reset
     - Toggle and level
     - First pulse
     - Read half
     - Releases 1.1 and 1.2
   * - pad
     - ``rx_frame_toggle``, the level and the arming cleared
     - second flip, the first only arms
     - half 1 until the first flip
     - as in release 1.3
   * - core, ``rx_frame_toggle`` at 1
     - the receive line runs on and the toggle is kept, the level follows it
       through the reset and the arming is kept, while the pulse is held
     - first flip after the reset
     - the last complete half (half 0)
     - level and arming cleared, an event released as the core leaves reset
       reads half 1, which is being captured, the level's rise on release
       arms and the first flip gives the pulse
   * - core, ``rx_frame_toggle`` at 0
     - as with the toggle at 1
     - first flip after the reset
     - the last complete half (half 1)
     - level and arming cleared, first flip only arms, second flip gives the
       pulse
   * - receive
     - ``rx_frame_toggle`` cleared, the level follows it to 0 while the pulse
       is held, so the clearing edge gives no pulse, arming kept
     - first flip after the reset
     - half 1, a frame from before the reset, until the first flip
     - level and arming cleared, first flip only arms, second flip gives the
       pulse
   * - transmit
     - no change on the receive side
     - next flip
     - unchanged
     - as in release 1.3
   * - BIST entry
     - both line domains held in reset as by a receive and a transmit reset,
       the level follows the cleared toggle to 0, arming kept, both halves of
       both buffers left at zero
     - none until exit
     - half 1
     - level and arming cleared
   * - BIST exit
     - the receive path searches for frame again
     - first flip
     - half 1 until the first flip
     - first flip only arms, second flip gives the pulse

A flip whose edge reaches the level inside a core reset, or within the two
cycles by which the pulse's reset outlasts the core's, moves the level and
the read half and gives no pulse. The scheduler then aligns at the next flip.
The arming is set by the first level edge after the pad reset and is cleared
only by the next pad reset. A core, receive or BIST reset that comes before
that edge leaves the detector unarmed, so the first flip after it only arms,
as after the pad reset.

In releases 1.1 and 1.2 the synchronizer, the level and the arming were
cleared with the pulse by every core, receive and BIST reset. After a core
reset ``core_rst_n`` is released two core cycles before ``core_rx_rst_n``
(``reset_ctrl``), and the cleared synchronizer then takes three more cycles
to bring the level to the toggle. With the toggle at 1, an event released as
the core left reset latched half 1 and read bytes of the frame being
captured. With the toggle at 0, and after a receive reset or BIST, no edge
was seen on release, so the first flip only armed the detector and the
scheduler aligned at the second flip, one frame later than in release 1.3.
The receive edge detector is the only change of function in release 1.3.

9. Processor
============

9.1 Instruction set and contexts
--------------------------------

The processor executes RV32I without CSRs, interrupts or the M extension.
FENCE executes as a no-operation and ECALL ends the event. EBREAK, an illegal
instruction, a misaligned access, an access outside the map and a jump outside
IMEM abort the event and raise an alarm (``doc/interface.rst``). Eight
contexts of 32 registers are held in ``rf0`` and ``rf1`` at address
``{context, register}``. Both macros are written together on port A, and port
B of ``rf0`` reads ``rs1`` while port B of ``rf1`` reads ``rs2``. Register x0
reads zero. Register contents persist from one event of a context to the next
and across core resets. They are undefined at power-up and zero after BIST.

9.2 Pipeline
------------

The pipeline has seven stages, because each SRAM read takes a full cycle
between its address edge and its capture register, and nothing sits between a
macro output and its register.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Stage
     - Work
     - Ends in
   * - F
     - next PC (sequential, branch target from X, event start) to the IMEM
       address pins, bank by PC bit 9
     - IMEM address register
   * - I
     - IMEM access
     - instruction register of each bank
   * - D
     - bank select, decode, ``{context, rs1}`` and ``{context, rs2}`` to the
       register file
     - register file address registers
   * - R
     - register file access, merge of results two to four instructions back
       from M, W and W-hold
     - operand registers
   * - X
     - ALU with the previous result through a two-input mux, branch decision
       and target, load and store address to DMEM or to the I/O bus register
     - result register
   * - M
     - DMEM access, or two registered cycles on the I/O bus
     - load register of each bank, I/O load register
   * - W
     - byte and sign select, register file write
     - register file

The register file is written at the end of W and read in R, and the two-port
macros give no defined result when one port writes the address that the other
reads in the same cycle, so results one to four instructions back are
bypassed. The costs of the hazards are listed below.

.. table::

   ================================================== =========================
   Case                                               Cycles lost
   ================================================== =========================
   use of the previous ALU result                     0
   use of a result two to four instructions back      0
   use of a DMEM load by the next instruction         2 (1 with one between)
   I/O load                                           2, whole pipeline frozen
   use of an I/O load by the next instruction         4
   taken branch, JAL, JALR                            3
   host access to IMEM or DMEM                        1, whole pipeline frozen
   ================================================== =========================

An instruction that depends on a load waits in D while the load is in R or X,
so its registers are read again when it leaves D. An I/O load (``ohb_rx``,
registers, scheduler table) has a fixed latency two cycles longer than a DMEM
load, because its address and its data each take a registered cycle to cross
the die. F to X, M, W and W-hold freeze together for those two cycles, so
the bypasses keep their distances (review findings R7 and R13). A taken branch
or jump redirects F from X and discards the three instructions in I, D and R.

9.3 Events
----------

An event starts when the scheduler's release pulse is high (cycle 0). F drives
the start address in cycle 1 and the first instruction reaches X in cycle 5,
which meets the specification's limit of 5 cycles with no cycle to spare. An
RTL assertion checks this in cycle 5 of the running event, counted from its
latest release, so that an event started just after a cut is judged from its
own start.

ECALL in X ends the event. Younger instructions are discarded and older ones
complete. An abort ends the event in the same way without executing the
faulting instruction. The scheduler's stop at the end of a slot takes effect
in the cycle it arrives. In that cycle the instruction in X still performs its
store and the instruction in W still writes its register, and all other
instructions are discarded.

A host access to IMEM or DMEM takes the macro port for one cycle, in which the
whole pipeline is frozen (review finding R15). No host access is granted in
cycles 0 to 4 of an event, so the start time is not stretched. The processor
clock and the clocks of its six macros are gated off between events.

10. Scheduler and events
========================

10.1 Table and slots
--------------------

The table has ``SCHED_ENTRIES`` entries of 22 bits in flip-flops (valid, start
word address, context, argument). Entry ``k`` is released at the start of slot
``k`` if it is valid, the scheduler is enabled and no BIST run holds it. The
slot length is 14,400 / ``SCHED_ENTRIES`` core cycles, rounded down, and the
rest of each 15,000-cycle frame is idle. The idle tail absorbs frame timing
jitter and covers the switch of the receive half (section 8).
``SCHED_ENTRIES`` is set after the first synthesis to bring the placed
instance count nearest to 30,000, within the range in the table below. With
the read port of this section, placement held 27,451 standard cells at 96
entries and 29,188 at 124, about 62 cells an entry. The count is set to 124.
At 128 the count would come about 250 cells nearer, but the 112-cycle slot
would leave the longest routine of the testbench (111 cycles) no room for the
one-cycle host accesses that may fall into it.

.. table::

   ===================== ============ =========== =============
   ``SCHED_ENTRIES``     Slot         Idle tail   ECALL in X
   ===================== ============ =========== =============
   64                    225 cycles   600 cycles  by cycle 224
   96 (plan)             150 cycles   600 cycles  by cycle 149
   124 (set)             116 cycles   616 cycles  by cycle 115
   128                   112 cycles   664 cycles  by cycle 111
   ===================== ============ =========== =============

An event is stopped in cycle L - 1 after its release, where L is the slot
length, so its ECALL must reach X by then. A routine therefore has L - 5
cycles from its first instruction in X to its ECALL, with the costs of
section 9.2 counted in. An event still running when its slot ends is stopped,
its pipeline is flushed, an overrun is counted and alarmed, and the next entry
is still released on time. An event that a core reset stops is dropped without
an overrun and without an alarm. It has not missed its slot, and the overrun
count and ALARM belong to the registers, which a core reset keeps (section 3). The routines of the testbench and their longest
events are listed in ``tests/cases/README.rst``. The ECALL of the longest
reaches X in cycle 111 by the reference model's count.

The table has one read port, shared by the processor, the host, the count of
skipped entries and the next entry, in that order of priority. The port
registers the granted index as a one-hot select in the cycle of the request
and the entry in the next cycle, so the read multiplexer has a whole cycle
between registers with no decode in front of it. The processor's request
comes straight from its I/O bus register, so a table load keeps the latency
of section 9.2. The next entry is read one slot ahead in the free cycles of
the port and again in every later free cycle of that slot, and a host write
to it is copied in directly, so its release uses every write taken before the
slot begins.

10.2 Frame rule
---------------

The scheduler frame follows the receive frame pulse, with a flywheel counter
in the core domain for the frames in which no pulse comes. The rules below
fix review findings R4 and R14.

#. A pulse in the idle tail starts the frame at slot 0 at once.
#. A pulse during the last slot is held and starts the frame when that slot
   ends.
#. A pulse within 8 cycles after the start of a frame that the flywheel
   began (the cycle in which entry 0 is released) only corrects the phase,
   and nothing is released again. A pulse ``d`` cycles after that start
   stretches slot 0 by ``d`` + 2 cycles, so by up to 10 cycles.
#. Any other pulse cuts the frame and restarts it at slot 0 at once. The
   running event is stopped and counted as an overrun, and the valid entries
   of the cut frame that were not released are counted as skipped.
#. Without a pulse, the flywheel starts the next frame 15,000 cycles after a
   frame that it began, or 15,016 cycles after a frame that a pulse began.

At a frame start that completes a captured frame (section 8), the receive
path flips its toggle at ``rx_clk`` edge ``n`` + 62, where ``n`` is the edge
that samples the first bit of row 0, ``b`` 0 of the frame that starts on
``rx_data``, and one edge later for each overhead byte that the frame that
starts writes before the status words of the frame before are written.
Those bytes are the six section overhead bytes of STM-1 #1 at row 0, ``b``
12 to ``b`` 32, which it writes while it is in frame, and at most one path
overhead byte for each channel. A frame that is captured and in frame up to
``b`` 32 therefore has the flip at ``n`` + 68 to ``n`` + 80, a frame that is
not captured at ``n`` + 62, and a captured frame that goes out of frame
before ``b`` 32 between the two. At a frame start whose frame before was
not captured nothing flips. The pulse follows at the third core clock edge
after the flip. A frame that it starts by rule 1 or 4 begins at the fifth
core clock edge after the flip, with the release of entry 0, which is 0.83
to 1.07 us after row 0, ``b`` 0 reached ``rx_data`` (0.91 us or more where
the frame that starts is captured and in frame up to ``b`` 32).

The receive clock activity monitor forces the core's view of the receiver to
out of frame when ``rx_clk`` stops (review finding R1). No pulse comes then,
so the flywheel keeps the events running. A core reset leaves the counter at
the end of a flywheel frame, so the first frame begins in the first cycle
after the reset. With the scheduler disabled, frames run and are counted but
nothing is released or skipped.

11. Crossings
=============

No core access waits on a line clock, so a stopped line clock only freezes its
own status. Each crossing uses one of the schemes below.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Data
     - From, to
     - Scheme
   * - overhead bytes, per-frame status
     - rx, core
     - ``ohb_rx`` half, qualified by the receive toggle through a two-flop
       synchronizer (``frame_sync``)
   * - overhead bytes to insert
     - core, add
     - ``ohb_tx`` half, qualified by the transmit toggle (``frame_sync``)
   * - line configuration
     - core, rx and add
     - held registers and a request and answer toggle pair
       (``config_sync``), acknowledged in STATUS
   * - LOS (pin), OOF, LOF, LOP and AIS of 12 channels
     - rx or pad, core
     - two-flop synchronizer per bit
   * - clock activity
     - rx and add, core
     - line clock divided by four, two-flop synchronizer, lost after 12 core
       cycles without an edge (``clock_monitor``)
   * - soft resets, BIST hold
     - core, rx and add
     - asynchronous input of the domain's reset synchronizer
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``bist_mode``
     - pad, core
     - two-flop synchronizer
   * - ``rx_los``
     - pad, rx
     - two-flop synchronizer
   * - ``rst_n``
     - pad, all domains
     - reset synchronizer

Crossing paths are bounded with ``set_max_delay -ignore_clock_latency`` at
8.0 ns and ``set_false_path -hold``, never with clock groups.

12. Power management
====================

Standby means that both lines are in loss of signal and nothing is
provisioned. The scheduler table holds no valid entry, ``rx_los`` is asserted
and no channel is enabled. Standby must draw less than 15% of full-load
standard-cell power, where full load provisions all channels and fires all
entries. The clock gates below are part of the RTL, and all gates are open in
``test_mode``.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Gate
     - Stops
     - Open while
   * - transmit root (``tx_clock_control``)
     - the whole transmit domain and ``tx_clk``
     - a channel is provisioned in the transmit copy of the configuration,
       closing two ``add_clk`` edges after the last is withdrawn
   * - ``rx_framer``
     - framer, descrambler, B1 and B2
     - ``rx_los`` is low, closing one cycle after it rises
   * - ``rx_pointer`` channel gate
     - H1 delay, B3 parities and their slot gates
     - a channel is enabled
   * - byte slot gates (12 in each of ``tx_add``, ``tx_pointer``,
       ``tx_framer``, ``rx_section_parity`` and ``rx_pointer``)
     - one byte slot of twelve: J1 sighting and four bytes of the 48-byte
       delay, pointer state and B3 parity, transmit B2 parity, receive B2
       parity, H1 byte and B3 parity
     - the unit's slot counter names that slot (one cycle in twelve)
   * - ``rx_pointer`` stage gate
     - stages 1 to 5 except the drop bus registers
     - LOS is low, a channel is enabled, a configuration loads, or for 24
       cycles after the last of these
   * - ``rx_pointer`` state gates (12)
     - one channel's pointer state, behind one gate for all twelve
     - that channel's H2 passes, or a configuration that restarts it
       arrives
   * - ``rx_capture`` capture gate
     - frame tracking, count ring, status steps and port A
     - a captured frame runs, its status is written or the ring is not empty
   * - ``rx_capture`` chain gate
     - J1 and B3 count chain
     - a frame starts or status is written
   * - processor gate (``cpu``)
     - pipeline, IMEM, DMEM, register file
     - an event runs or drains, the host accesses a memory, BIST runs
   * - register banks (``regs_bank``)
     - each table entry and register bank, the table behind one gate, the
       B1 values of both line paths, and the scheduler's read data and
       release fields below its event gate
     - the bank is written
   * - scheduler read select (``sched``)
     - one-hot read select
     - a valid entry exists, the table is written or accessed, or the
       processor or the skip walk reads it
   * - scheduler event side (``sched``)
     - read data, host access, next entry, release fields, skip walk
     - a read, host access, release or walk is under way
   * - host port (``host_spi``)
     - frame decode and host bus
     - a detected ``spi_sclk`` edge, the end of a frame, an open access
   * - I/O fabric and transmit copy
     - request and read data registers, half copy of ``ohb_tx``
     - a bus request, release, flip, store, copy or BIST run
   * - configuration handshakes (``config_sync``)
     - held and loaded configuration copies
     - a configuration is sent or loaded
   * - BIST engine (``test_ctrl``)
     - March C- engine
     - a BIST run is active

In standby the ungated trunks, the scheduler's flywheel and slot counters,
the host port's pin synchronizers, the clock activity monitors, the reset
synchronizers, the crossing ends, the defect synchronizers and the drop bus
registers keep running.

13. Test
========

13.1 Scan
---------

All flip-flops are replaced by their scan twins in the flow. Eight chains shift
at 25 MHz with scan data on functional pins, in on ``rx_data[7:0]`` and out
on ``drop_data[7:0]`` through a ``test_mode`` mux in front of each drop pad,
fed by the tap buffer ``u_scan_out_<i>``. A chain stays inside its clock
domain, so no lockup latch is needed. The chains are assigned as below.

.. table::

   ============== =============
   Chain (bit)    Clock
   ============== =============
   0 to 4         ``core_clk``
   5, 6           ``rx_clk``
   7              ``add_clk``
   ============== =============

Capture between clock domains is masked by pattern generation, because the
three clocks are not timed together.

In ``test_mode`` every domain reset follows ``rst_n``, and the constraints
bound the paths from ``rst_n`` to all 7,799 flop reset pins with no removal
check. The tester must therefore hold ``rst_n`` high and steady from the first
shift cycle to the last unload, capture included.

Each ``rx_data`` bit is also line data for the receive registers. Where its
chain is clocked by ``core_clk`` or ``add_clk`` (bits 0 to 4 and 7), a NOR
gate with an inverted input (``scan_isolate_*``, inserted by
``flow/cts/scan_inputs.tcl`` before the clock tree) passes the bit to the
receive registers only while ``scan_en`` is low. In shift mode the bit then
reaches its chain alone, so the shift-mode input budget of 25% of the 40 ns
period is not timed into ``rx_clk`` registers as a crossing, which the 8 ns
crossing bound would forbid. With ``scan_en`` low the function is unchanged.

The other way round, the same script puts an AND gate (``scan_enable_*``)
and four delay cells (``scan_delay_*``, ``sg13g2_dlygate4sd3_1``) between the
bit and the first flop of each of those chains. The AND gate passes the bit
only while ``scan_en`` is high, so that outside shift the line data is no
path into a core or transmit register. The delay cells hold the bit after
the shift clock's edge: the shift-mode budget keeps a minimum input delay of
0 ns, while the chain clock reaches the first flop 2.2 to 2.6 ns after its
pad at the slow corner, and hold repair after the tree does not reach these
paths by itself (hold -1.57 ns at the chain heads in ``route-03``).

13.2 Memory BIST
----------------

A BIST run starts when ``bist_mode`` is first seen high after reset, or when
the host writes CONTROL bit 4. The test controller first stops the scheduler
and holds both line domains in reset, waits 15 cycles and until no event runs,
and only then raises BIST_EN of all macros. It lowers BIST_EN again after the
last read has been compared and releases the holds two cycles later. No
macro port is therefore enabled in the cycle before or after a BIST_EN change,
as the macro datasheet requires (review finding R2), and an RTL assertion
checks this.

The engine runs March C- with solid backgrounds on all eight macros at once,
sweeping 512 addresses, and the 256-word macros sit out the upper half. The
elements are listed below.

.. table::

   ========= =========== ============ ===========================
   Element   Order       Operations   Write port of 2P macros
   ========= =========== ============ ===========================
   M0        up          w0           A
   M1        up          r0, w1       A
   M2        up          r1, w0       B
   M3        down        r0, w1       B
   M4        down        r1, w0       A
   M5        up          r0           (none)
   ========= =========== ============ ===========================

Reads use both ports of the two-port macros and the functional capture
registers where those are on ``core_clk``. Port A of ``ohb_tx`` is read on
``add_clk`` in function, so it has a second capture register on the BIST
clock. The sweep takes 5,125 core cycles. The result appears on ``bist_done``
and ``bist_fail`` and in BIST_STATUS. After a run all macros hold zeros, so
the host must load IMEM and DMEM again, and both line domains search for frame
again.

14. Floorplan
=============

14.1 Core size
--------------

The core is square at 52% utilization, counting placed standard cells (fill
and decap excluded) and macros against the core area. The macro area follows
from the LEF sizes in the PDK.

.. table::

   ================================== ====== ==================== ==============
   Macro                              Count  Size (um)            Area (um2)
   ================================== ====== ==================== ==============
   RM_IHPSG13_2P_256x32_c2_bm_bist    4      702.83 x 136.97      385,067
   RM_IHPSG13_1P_512x32_c2_bm_bist    4      416.64 x 191.34      318,880
   total                                                          703,946
   ================================== ====== ==================== ==============

The core side is the square root of (cell area + 703,946 um2) / 0.52. It is
sized for the 818,465 um2 of standard cells of release 2.1 (run
``route-18``), with the width rounded up to whole sites of 0.48 um and the
height to whole rows of 3.78 um, as derived below. The result is the outline
of releases 1.1 to 1.3.

.. table::

   ================================== ============================================
   Quantity                           Value
   ================================== ============================================
   standard-cell area                 818,465 um2
   core area at 52%                   2,927,713 um2
   core side                          1,711.1 um
   core in the flow                   1,706.88 x 1,708.56 um (3,556 sites, 452 rows)
   standard cells for 51% to 53%      783,371 to 841,696 um2
   ================================== ============================================

A routed chip is accepted between 51% and 53% utilization. The core keeps
release 1.3's 3,556 sites and 452 rows, about 4 um under the exact side,
which puts 818,465 um2 of cells at 52.2% and keeps the die width in whole
micrometres within the die limit.

14.2 Die size
-------------

The pads are 80 um wide and 180 um deep, the corner cells 180 um square, and
the pad rows start 140 um inside the die edge, behind the 70 um bond pads and
the seal ring. The east edge carries the most pads and sets the die height.

.. table::

   ================================== ===========
   East edge                          Length
   ================================== ===========
   26 pads (22 signal, 4 supply)      2,080 um
   two corner cells                   360 um
   bond pad and seal ring, both ends  280 um
   I/O fillers, 27 gaps of ~1.5 um    40 um
   die height                         2,760 um
   ================================== ===========

Some supply pads break the kit's rules where they abut another pad, so each
pad has an I/O filler of at least 1 um on each side. The die width follows
from the core, the 44.8 um supply ring channel on each side, the pad and the
140 um margin, which gives 1,706.88 + 2 x (44.8 + 180 + 140) = 2,436.5 um,
rounded up to 2,437 um. The die is 2,437 um by 2,760 um (6.73 mm2, within the
6,730,000 um2 limit) and is pad-limited in height only. The core's lower left
corner sits at (364.8, 525.42) um in the die. The south pad row between the
corner cells is 1,797 um long and holds 18 pads, and the west row of 2,120 um
holds 23. The pads sit on the edges below.

.. table::

   ======= ================================================ ============================== =====
   Edge    Signals                                          Supplies                       Pads
   ======= ================================================ ============================== =====
   west    receive line, ``rx_los``, transmit line (19)     VDD, VSS, IOVDD, IOVSS         23
   east    drop bus, add bus (22)                           VDD, VSS, IOVDD, IOVSS         26
   south   clock, reset, SPI, alarms, test (14)             VDD, VSS, IOVDD, IOVSS         18
   north   none                                             two each                       8
   ======= ================================================ ============================== =====

14.3 Macro placement
--------------------

The macros block Metal1 to Metal4 and have all signal pins on one long edge.
Metal5 runs horizontally, so north-south signals pass through the gaps
between macros, and each macro's pin edge faces the logic that uses it. The
placement is listed below, with the core's lower left corner as origin.

.. table::

   ============ ============= ================================ =============
   Instance     Orientation   Place                            Pins face
   ============ ============= ================================ =============
   ``imem0``    R0            north-west corner                south
   ``rf0``      R0            north edge, x = 446.88 um        south
   ``imem1``    MX            below ``imem0`` across 220 um    north
   ``rf1``      MX            below ``rf0``, same x            north
   ``dmem0``    R0            east edge, under the corridor    south
   ``dmem1``    MX            below ``dmem0`` across 100 um    north
   ``ohb_tx``   MX            south-west corner                north
   ``ohb_rx``   MX            south-east corner                north
   ============ ============= ================================ =============

The processor block fills the north-west of the core. Its rows are
416.64 + 30 + 702.83 = 1,149.7 um long, leaving a corridor of 557.2 um to the
east edge for the scheduler and the processor's connections south. The
pipeline runs in the channel between the rows, 220 um high between the IMEMs
and 274.4 um between the register files, whose bit columns are aligned. The
data memories sit flush with the east edge under that corridor, from 602.7 um
to 1,085.4 um below the north edge, and take the load/store address from the
east end of the channel. The overhead buffers sit in the south corners with
a corridor of 1,706.88 - 2 x 702.83 = 301.2 um between them. The receive path
runs west to east and the transmit path east to west in the band above them.
The host port, registers, reset synchronizers and test controller sit in the
south corridor beside their pads, and the core clock trunk runs north through
it.

The units are meant to sit as listed below, each beside the macros and pads
it uses, so that the line paths run from their pads to their buffers without
crossing the processor. The placer is guided to this only by the macros, the
pads and the density; no region or fence holds a unit.

.. table::

   ==================================== ====================================== =============================================
   Unit                                 Area                                   Reason
   ==================================== ====================================== =============================================
   processor pipeline                   channel between the IMEM and RF rows   reads both rows, whose pins face it
   load/store and I/O fabric            east end of the channel                data memories and scheduler to the east
   scheduler and its entry banks        east corridor, above the data memories between the processor and the line paths
   receive framer, pointer, capture     band above the overhead buffers, west  ``rx_data`` pads west, ``ohb_rx`` east
   transmit add, pointer, framer        band above the overhead buffers        ``add_data`` pads east, ``tx_data`` west
   host port, registers, test control   south corridor                         beside the SPI, reset and test pads
   ==================================== ====================================== =============================================

Nets that cross a macro go round it, because the macros block Metal1 to
Metal4 and their Metal5 is shared with the supply straps. In run ``route-03``
the pipeline stall (``io_valid``) reached cells on both sides of ``rf1`` and
its wire went round the 703 um wide macro, with 254 fF on a 244 um net. Once
the SRAMs and their keep-outs are taken away, the standard cells fill about
a third of the core (681,000 um2 at placement in about 2,090,000 um2), so the
global placement density is 0.45. At 0.60 the placer packed them into one
block in the centre and left the north-east quarter and the band above the
overhead buffers empty.

Rows end 15 um from a macro's sides and 10 um from its pin and back edges.
The mouths of the channels between macros get soft placement blockages 40 um
deep. Spare groups total about 1.5% of the cell area, on a grid that puts
every standard cell within 200 um of one. Decap fills each free site that fits
one, fill cells take the rest, and the GDS holds a seal ring and metal and
active fill.

15. Power grid
==============

The grid has a core ring of 10 um TopMetal1 and TopMetal2 rails in the supply
ring channel, fed by the core supply pads on all four edges. The rails are 5.0
um apart, the space that the kit's rule TM2.bR asks beside a TopMetal2 line
wider than 5.0 um over a run of more than 50 um; the inner rail lies 5.0 um
outside the core. Inside the core it has Metal1 rails along the rows and
stripes of 2.2 um at a 75.6 um pitch on TopMetal1 and TopMetal2. Over each
macro, Metal5 straps of 2.0 um at a 20 um pitch cross the macro's Metal4
supply strips at least twice and reach the TopMetal1 stripes. VDDARRAY joins
VDD. Signals use Metal1 to Metal5.

The static IR drop limit is 2% per rail at 1.25 times full-load power. Static
drop is linear in current, so the limit at full-load power is
2% / 1.25 = 1.6% (19.2 mV at 1.2 V), and the sign-off limit is set to that.
The chip is one flat level, so the whole limit belongs to it.

16. Timing budgets
==================

Setup binds at the slow corner and hold is met at both corners, each with 5%
OCV. Hold at the macro inputs binds at the slow corner as well, because the
Liberty hold time of a data pin is about 0.98 ns (256x32) and 0.85 ns
(512x32) there against about 0.35 ns at the fast corner, so hold is repaired
with both corners loaded (review finding R8). The corners are listed below.

.. table::

   ========= =============================== =====================
   Corner    Library                         Checks
   ========= =============================== =====================
   slow      1.08 V, 125 C                   setup, hold
   typical   1.20 V, 25 C                    reference
   fast      1.32 V, -40 C (SRAM -55 C)      hold
   ========= =============================== =====================

Setup uncertainty is 0.25 ns on ``core_clk`` and 0.39 ns on the line clocks,
and hold uncertainty is 50 ps. Port delays are at the pins, against the clock
that travels with the bus. The minimum delays are this specification's
interface assumptions of 1.0 ns hold at the senders and at the receivers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 13 13 10 10

   * - Ports
     - Clock
     - Max
     - Min
     - Load
     - Budget
   * - ``rx_data``
     - ``rx_clk``
     - in 5.1 ns
     - in 1.0 ns
     -
     - 7.37 ns
   * - ``add_data``, ``add_spe``, ``add_j1``
     - ``add_clk``
     - in 5.8 ns
     - in 1.0 ns
     -
     - 6.67 ns
   * - ``drop_data``, ``drop_spe``, ``drop_j1``
     - ``drop_clk``
     - out 5.8 ns
     - out -1.0 ns
     - 8 pF
     - 6.67 ns
   * - ``tx_data``
     - ``tx_clk``
     - out 5.1 ns
     - out -1.0 ns
     - 5 pF
     - 7.37 ns
   * - scan data in ``shift``
     - chain clock
     - 10 ns
     - 0 ns
     - 5 pF
     -

The budget is the line period less the port delay and the setup uncertainty
(12.86 - 5.1 - 0.39 = 7.37 ns), left for the pad, the wire and the setup time
of the port register, or for clock-to-output and the pad. The forwarded clocks
carry the same load as their buses. The SPI, ``rx_los``, alarm, interrupt and
BIST status pins are asynchronous and bounded by ``set_max_delay`` at 8.0 ns.

In the core domain a 512x32 read leaves 8.333 - 0.25 - 1.05 x 6.45 =
1.31 ns after the macro's slow-corner access time for the wire to the capture
register, its setup time and the clock skew with its derate. The 256x32 macro
(5.32 ns) leaves 2.50 ns. Address and control pins have a negative setup time
of about -0.7 ns, so the logic in front of a macro has the longer budget.
