.. ----------------------------------------------------------------------------
.. rtl-01.rst : clock gates for the line-clock register banks
.. ----------------------------------------------------------------------------

==============================================================
Run rtl-01: Clock Gates for the Line-Clock Register Banks
==============================================================

1. Cause
========

Release 2.0 must bring the standard-cell power of ``route-09`` from 25.89 mW
to at most 22.0 mW and its clock network from 10.48 mW to at most 7.3 mW
(the architecture plan, section 18). Sign-off's power report of
``route-09`` (typical corner, workload activity) splits the 25.89 mW into
10.48 mW of clock network, 14.07 mW of sequential cells and 1.34 mW of
combinational cells, so the registers must come down as well as the tree.
All 7,799 flops are ``sg13g2_sdfrbpq_1``. The processor's gated registers
draw 0.75 uW a flop, while the line-clock units at 77.76 MHz draw about
5 uW a flop because they are clocked in every cycle.

Most of that power sits in rings of twelve byte-interleaved channel slots
that shift by one slot every byte, and in the 48-byte delay of the add bus.
A ring cannot be gated, since every register in it loads in every cycle.
The per-instance figures of the report give these register groups:

.. table::

   ================================================ ===== ======== ==========
   Registers (``route-09``)                         Flops Power    Per flop
   ================================================ ===== ======== ==========
   ``u_tx_add``: 48-byte delay and J1 sightings       564 2.867 mW 5.08 uW
   ``u_tx_pointer``: channel state and B3 parity      432 2.030 mW 4.70 uW
   ``u_tx_framer``: B2 parities                       192 0.975 mW 5.08 uW
   ``u_tx_framer``: previous B1                         8 0.024 mW 2.95 uW
   ``u_section_parity``: B2 running and expected      192 0.977 mW 5.09 uW
   ``u_section_parity``: expected B1                    8 0.025 mW 3.14 uW
   ``u_rx_pointer``: H1 delay and B3 parities         312 1.404 mW 4.50 uW
   ``u_sched``: read data and release fields           72 0.213 mW 2.96 uW
   total                                            1,780 8.515 mW
   ================================================ ===== ======== ==========

2. Changes
==========

Each ring now keeps its slots in place. A slot counter runs from reset,
one step a byte, and never follows a marker or a reframe, so the slot that
the counter names holds exactly what the ring held at its head. Slot *s*
is clocked only while the counter reads *s*, through one clock gate a slot
from the enable ``slot == s``, and the registers behind the gate have no
other enable, so the gate carries the function. The head is read through a
12-way multiplexer. Where an AU-4 reads the parities four and eight bytes
after the head, those slots are read the same way. The 48-byte delay
becomes four bytes in each slot, which shift inside the slot at its own
clock. The three transmit units run on one clock and reset, so they share
the counter of ``tx_add``. In ``rx_pointer`` the H1 delay and the B3
parities share twelve gates below the channel gate.

Registers that load on a rare enable go into ``regs_bank``, whose gate
opens on that enable. The changes are:

.. table::

   ==== ===================================== =============================================== ========= =============
   Name Unit (files)                          Registers                                       Gates     Flops a gate
   ==== ===================================== =============================================== ========= =============
   C1   ``tx_add``                            J1 sighting and four delay bytes in 12 slots,   12        47
                                              slot counter (4 flops, shared with C2 and C3)
   C2   ``tx_pointer``                        channel state and previous B3 parity, 12 slots  12        36
   C3   ``tx_framer``                         B2 sum and previous B2, 12 slots                12        16
   C4   ``tx_framer``                         previous B1, loaded at ``tx_frame_start``       1         8
   C5   ``rx_section_parity``, ``rx_framer``  B2 running and expected, 12 slots, own counter  12        16
   C6   ``rx_section_parity``                 expected B1, loaded at ``aligned_start``        1         8
   C7   ``rx_pointer``, ``rx_path_parity``    H1 byte and B3 parities, 12 slots, own counter  12        26
   C8   ``sched``                             ``io_rdata``, ``table_rdata`` and the release   3         22, 22, 28
                                              fields, below the event gate
   ==== ===================================== =============================================== ========= =============

``tohp_core`` passes ``test_mode`` and the shared slot to the three
transmit units, and ``rx_framer`` passes ``test_mode`` to the section
parity. Every new gate opens in ``test_mode`` like the others. The largest
has 47 sinks, under the 64 that make a root gate in the tree scripts, so
the flow, the tree scripts and the constraints need no entry for them. The
specification, sections 2.1 and 12, lists the slot gates.

3. Enable Duty and Estimated Saving
===================================

A probe bound into the units counted each enable over the bench's
``workload`` run (Verilator, outside the tree). The transmit and pointer
clocks run in 87,015 of 87,687 line cycles, and each slot gate opens in
7,252 of them, one in twelve. The B1 registers load once a frame (11 and
9 times), the release fields 395 times in 79,422 open cycles of the event
clock, and ``io_rdata`` and ``table_rdata`` never load in that run. The
saving below is the group's power in ``route-09`` times the share of its
current clock cycles in which the new gate is closed:

.. table::

   ==== ======== ========== ============= =========
   Name Power    Gate open  Gate closed   Saving
   ==== ======== ========== ============= =========
   C1   2.867 mW 1 in 12    91.7%         2.628 mW
   C2   2.030 mW 1 in 12    91.7%         1.861 mW
   C3   0.975 mW 1 in 12    91.7%         0.894 mW
   C4   0.024 mW 11 times   99.99%        0.024 mW
   C5   0.977 mW 1 in 12    91.7%         0.896 mW
   C6   0.025 mW 9 times    99.99%        0.025 mW
   C7   1.404 mW 1 in 12    91.7%         1.287 mW
   C8   0.213 mW 0 to 0.5%  99.5 to 100%  0.213 mW
   sum  8.515 mW                          7.827 mW
   ==== ======== ========== ============= =========

These figures are estimates and overstate the saving. A gated register still
draws internal power when its data input toggles: ``u_rx_pointer.bank``,
clocked once a frame, reads 0.89 uW a flop. Nearly every new slot register
takes its data from a value that changes every byte, so about 1,456 flops
keep some 0.9 uW each, 1.3 mW together, and the 12 counter flops add
about 0.06 mW. That leaves about 6.5 mW of sequential power saved.

The tree also gains. In ``route-09`` the flops of C1, C2, C3, C5 and C7
take 2.30 mW of their leaf buffers' power, and those leaves now run one
cycle in twelve, which saves about 2.1 mW of clock network. The 65 new
gates are clocked in every cycle and add about 0.29 mW (always-clocked
gates read 4.3 to 4.7 uW in ``route-09``), so the network gains about
1.8 mW. The tree is rebuilt in release 2.0, so this is a guide only.

Together that is about 8.3 mW, less the power of the head multiplexers,
which toggle with the slot count in every byte and were not estimated.
Standard-cell power would fall from 25.89 mW to about 18 mW and the clock
network from 10.48 mW to about 8.7 mW, before the tree work.

4. Area
=======

The ORFS synthesis step was run on the committed RTL (variant ``base``) and
on this change (variant ``gated``), with the standard-cell figures taken
from ``synth_stat.txt`` without pads and macros:

.. table::

   ================================= ============ ============ ==========
   Synthesis (Yosys, ABC area)       ``base``     ``gated``    Change
   ================================= ============ ============ ==========
   flops (``sg13g2_dfrbpq_1``)       7,798        7,810        +12
   clock gates (``sg13g2_slgcp_1``)  167          232          +65
   standard cells                    26,740       28,335       +1,595
   standard-cell area                548,580 um2  563,654 um2  +15,074 um2
   ================================= ============ ============ ==========

The growth is the head multiplexers (``a22oi`` cells rose from 504 to
1,147) and the buffers on the shared data of each slot group. It is 2.7%
of the synthesized cells and about 2% of the 770,000 um2 goal.

5. Checks
=========

Each check below ran on the working tree of this change, on top of commit
79dfc6e:

.. table::

   ======================================================== ===============================================
   Check                                                    Result
   ======================================================== ===============================================
   sign-off: lock, design, bench, coverage, mutants and     SIGNOFF PARTIAL, 6 of 6 checks passed
   faults at ``-j 2``
   ``tests/rx_clear_edge.sh``                               CLEAR-EDGE PASS, 12 runs
   the same with ``rx_pulse_on_pad_reset.patch``            fails ``reset_rx`` and ``bist`` (2 misses
                                                            each), as it must
   ``tests/listed_misses.sh``                               ``tx_flip_core_reset_copied`` fails at
                                                            889102.0 ns, entry 48628, as in ``fold-01``
   ``tests/long_runs.sh``                                   LONG-RUNS PASS (``lop_start``)
   ``tests/four_state.sh``                                  FOUR-STATE PASS
   ======================================================== ===============================================

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 632 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 90 (control): rtl/test_ctrl.sv:242: bit 2 of the value after ...
   PASS  faults       3 of 3 items passed, 169 s
   figures: bench_line_bytes=1.4251e+05 bench_line_gaps=0 bench_events=387 bench_slot_overruns=0

Coverage by the bench alone reads 97.6% of lines and 94.6% of branches
(97.6% and 94.5% in ``fold-01``). The mutant draw moved, because new
expressions entered it. Mutants 0, 1 and 5 now fall in the parity units
that this change touched (mutant 1 on the AU-4 taps of the new slots), and
mutant 6 is the enable of one transmit slot gate stuck at 1. All four are
killed, since the slot gates carry the function. Of the 50 drawn, 30 of 30 and 19 of 20 are killed (29 of 30 and
18 of 20 by the bench alone), against 28 of 30 and 19 of 20 in
``route-09``. The only survivor is mutant 90, which ``make mutant-proofs``
already covers. The test enable of the BIST engine's gate (mutant 5
before) and ``u_tx_pointer.stream_index`` not reset (mutant 17) are no
longer drawn.

Each changed unit was also run against its release 1.3 copy on shared
random inputs in Verilator, comparing every output in every cycle, with
resets, reframes, marker steps, configuration changes and LOS spread
through the runs. Every unit gave 0 mismatches:

.. code-block:: text

   tx_add       3 seeds x 1,000,000 cycles   0 mismatches
   tx_pointer   3 seeds x 1,000,000 cycles   0 mismatches
   tx_framer    3 seeds x 1,000,000 cycles   0 mismatches
   rx_framer    2 seeds x 3,000,000 cycles   0 mismatches (with rx_section_parity)
   rx_pointer   2 seeds x 3,000,000 cycles   0 mismatches (with rx_path_parity)
   sched        3 seeds x 2,000,000 cycles   0 mismatches

The comparison was seen to fail on wrong copies: a slot counter that wraps
at 10, a wrong AU-4 tap, the H1 byte read from the next slot, the oldest delay
byte taken from the wrong place, a B1 register loaded on the wrong enable
and the read data loaded on two enables each gave mismatches.

6. Open Items
=============

The saving was not measured, because sign-off's power check needs a routed
design. The standby ratio needs watching. Standby does not change, since
every new gate sits behind a root gate that is closed in standby, but the
full-load figure falls. In ``route-09`` the standby script read 3.351 mW
against 30.887 mW of full-load standard-cell power (10.8%). A full load
lower by the 8.3 mW estimated above puts the ratio at about 14.8%, under
the 15% limit by a thin margin, unless the tree work lowers standby too
(2.26 mW of standby is the always-running clock trunks).

``make mutant-proofs`` no longer builds its ``tx_stream`` harness, which
instantiates ``tx_pointer`` and ``tx_framer`` without the new ``test_mode``
and ``slot`` ports and reads neither ``tohp_clock_gate.sv`` nor
``regs_bank.sv``. Mutant 17 is no longer drawn, so only that harness's own
demonstration (mutants 15 and 17) is affected. In a copy of the tests with
those ports tied (``test_mode`` at 0, ``slot`` from a counter of its own)
and the gate model read by the proof, the harness built and failed
mutant 15 in 5 s as it must, but the proof of mutant 17 reached its
1,200 s time-out without a result, against a pass before. In ``test_mode`` every slot
of a bank now loads the head's next value in every cycle, where the ring
shifted, so scan capture sees other values than in release 1.3. Timing,
gate-level simulation, equivalence, crossings and the scan shift run were
not run on this RTL.
