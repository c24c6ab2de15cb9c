.. ----------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their tests
.. ----------------------------------------------------------------------------

=======================================
Madurai-TOHP Design Review Findings
=======================================

1. Findings
===========

The plan was worked through with concrete cases by reviewers who had no part
in it and were given only the requirements and the plan. Findings R1 to R11
come from the first review and R12 to R17 from a second one, which read the
plan and the requirements without running anything. Every finding below held
for the plan and is fixed in the specification (``doc/spec.rst``). The last
column names the bench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The optics squelch ``rx_clk`` while in frame. The core's in-frame level
       froze at 1, the scheduler waited for a frame pulse forever and no event
       ran again.
     - high
     - A 15,000-cycle flywheel starts frames without a pulse, and the receive
       clock monitor forces the core's view of the receiver out of frame.
     - ``rx_clock_stop``: ``rx_clk`` stopped for 10 frames, 96 events per
       frame read over SPI, MS-RDI in K2 on ``tx_data`` within 3 frames.
   * - R2
     - ``ohb_tx`` is read only on ``add_clk``, so BIST reads launched by the
       core clock were missed, and BIST started over SPI changed BIST_EN while
       ``rx_capture`` wrote port A.
     - high
     - A second capture register on ``core_clk`` at ``ohb_tx`` port A. The
       test controller stops the scheduler and holds both line domains in
       reset around every BIST_EN change.
     - ``bist``: BIST started over SPI mid-traffic, with the RTL assertion
       that no port is enabled next to a BIST_EN change. BIST on the final
       netlist (flow run, not built yet).
   * - R3
     - A receive soft reset after an even number of configuration writes left
       both toggles at 0, so the new copy was never taken and 12 AU-3s were
       handled as AU-4. A reset with the frame toggle at 1 counted one
       frame's errors twice.
     - high
     - A reset of either domain clears both ends of each crossing. A line
       domain leaving reset ignores its first frame toggle and requests the
       configuration again before it accepts traffic.
     - ``reset_rx``, ``reset_tx``, ``reset_core``: each domain reset alone
       mid-traffic after even and odd configuration counts, with an access in
       the first cycle after the reset ends.
   * - R4
     - The first in-frame pulse came 200 cycles into a flywheel frame. Held
       to the last slot, it left the scheduler 14,200 cycles late for 24
       frames.
     - medium
     - A pulse near the flywheel's own start only corrects its phase, a pulse
       in the last slot is held, and any other pulse restarts the frame at
       slot 0, counting the skipped entries.
     - ``reframe``: first pulse at core cycles 200, 6,000 and 14,000 of a
       flywheel frame, and loss of frame mid-frame.
   * - R5
     - Every mode pin could change only under ``rst_n``, which resets every
       flip-flop in test mode, so no pattern could be captured.
     - medium
     - Only ``test_mode`` and ``bist_mode`` are restricted. ``scan_en``
       changes freely while ``test_mode`` is high.
     - Scan shift simulation with one load, capture and unload per chain
       (flow run, not built yet).
   * - R6
     - Three macros in one processor row needed 1,536 um of a 1,610 um core,
       and the overhead buffers side by side left 44 um between them.
     - high
     - Two macros per processor row with a 220 um channel, the data memories
       as a facing pair, the buffers at the south corners, corridors of at
       least 200 um, fillers beside every supply pad.
     - The floorplan check of the CI flow run.
   * - R7
     - ``lw`` from ``ohb_rx`` followed by a dependent ``add`` read the load
       register on the DMEM schedule and used stale data.
     - high
     - I/O loads have a fixed latency two cycles longer than DMEM loads, and
       the pipeline stalls until the data is in the load register.
     - ``io_bypass``, with the RTL assertion that the load register is valid
       whenever W reads it.
   * - R8
     - A write-data path to a two-port macro repaired only for fast-corner
       hold missed the slow-corner hold time by 0.12 ns.
     - high
     - Hold is repaired with both corners loaded.
     - Slow-corner hold items of sign-off in every mode (flow run, not built
       yet).
   * - R9
     - Both framers ran in standby at full activity, about 13% of full-load
       power before the clock trunks.
     - high
     - Root clock gates for the transmit domain, for ``rx_framer`` under LOS,
       and for the processor between events.
     - ``standby`` run; the standby power script on the final netlist (not
       built yet).
   * - R10
     - With the scheduler following the receive frame, the core rewrote K1/K2
       and row 9 of the transmit half before the add path had sent them.
     - high
     - The add path owns the transmit toggle and flips it after row 9's
       overhead, and each event latches its half at release.
     - ``tx_phase``: ``add_clk`` 20 ppm off, each transmitted frame carries
       one sequence number, rising by one except at a slip.
   * - R11
     - A pointer moving between offsets 521 and 522 put no J1 or two J1
       bytes of a channel into one frame half.
     - medium
     - ``rx_capture`` stores each channel's J1 count with both J1 bytes.
     - ``j1_trace``: a 16-byte trace with one pointer stepped up from 521 and
       one down from 522, each byte reaching the DMEM trace exactly once.
   * - R12
     - A positive justification by the mapper left frame n with the old
       pointer, so the far end took the stuff byte as payload.
     - high
     - The add bus is delayed by 48 bytes, so justification at H3 is known
       before H1 and H2 are sent, and it is signalled with inverted I or D
       bits in the same frame. NDF is kept for other jumps.
     - ``j1_trace`` and ``workload``: positive and negative justifications on
       AU-3 and AU-4, compared byte for byte with the model.
   * - R13
     - A result written four instructions before an instruction that waited
       behind an I/O load was lost from every bypass register, so the
       instruction read the old register.
     - high
     - M, W and W-hold freeze with F to X during the I/O wait, and an
       instruction that depends on a load waits in D so that its registers
       are read again.
     - ``io_bypass``: the sequence write x5, I/O load, other, read x5.
   * - R14
     - With ``rx_clk`` 20 ppm slow, the flywheel released entry 0 one cycle
       before the receive half switched, so entry 0 processed a frame twice
       or never.
     - high
     - The receive pulse starts the frame. The flywheel starts one only
       16 cycles after the expected time without a pulse.
     - ``reframe`` with ``rx_clk`` 20 ppm slow.
   * - R15
     - The plan gave no winner when the host and an event both need a
       single-port memory in one cycle.
     - high
     - A host access takes the port for one cycle and freezes the whole
       pipeline for it, except during an event's first five cycles.
     - ``io_bypass``: host reads and writes of DMEM and IMEM while events
       run.
   * - R16
     - When drift left no release of an entry between two transmit flips,
       the line sent the overhead of two frames before.
     - medium
     - After each flip, once the running event has ended, the finished half
       is copied into the new write half, skipping words that events have
       written since the flip.
     - ``tx_phase``: sequence numbers never go back.
   * - R17
     - Gating ``rx_framer`` at once on loss of signal froze it in frame, so
       it resumed with false alignment.
     - high
     - On loss of signal the framer first goes out of frame and drops the
       markers, and only then is its clock stopped. A new frame search
       follows.
     - ``reframe``: LOS mid-frame, signal back at another phase, no SPE until
       framing is found again.

2. Results
==========

The table gives the latest result of each test or run that the findings name.
Bench runs are from the sign-off run of ``route-03`` on the frozen RTL
(commit aaa5336), which passes all twelve runs. Layout results name their flow run (``runs/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 44 30 20

   * - ID
     - Test or run
     - Result
     - Run
   * - R1
     - ``rx_clock_stop``
     - pass
     - bench
   * - R2
     - ``bist`` with the BIST_EN assertion; ``tests/bist_netlist.sh``
       with ``add_clk`` at a random phase and stopped
     - bench pass; netlist BIST pass in both conditions (seed 20261220, ``bist_done`` at core cycle 5,160)
     - bench; ``route-03``
   * - R3
     - ``reset_rx``, ``reset_tx``, ``reset_core``
     - pass
     - bench
   * - R4
     - ``reframe``
     - pass
     - bench
   * - R5
     - ``tests/scan_shift.sh``: flush, one load, capture and unload per
       chain
     - pass on the final netlist: 3,757 flush bits and 4,974 captured bits, 0 errors
     - ``route-03``
   * - R6
     - floorplan check of the CI flow run; pad ring in the DRC of the first
       GDS
     - floorplan check passes; DRC of the finished GDS: the pad ring breaks no rule that sign-off counts (the kit's own Pad.fR markers where its bond pads meet its I/O cells are not counted); 6 density markers over the core: open
     - ``.ci/run``; ``route-03``
   * - R7
     - ``io_bypass`` with the load register assertion
     - pass
     - bench
   * - R8
     - slow-corner hold items of sign-off in every mode; the flow's hold
       after repair with both corners loaded
     - sign-off hold passes in func and bist at every corner; shift misses by -1.596 ns (slow) and -0.743 ns (fast) on the scan inputs of the core chains, which the flow's repair left alone (delay cells added in commit 48e9b8e, not yet routed): open
     - ``route-03``
   * - R9
     - ``standby`` run; ``tests/standby_power.sh``
     - 35.2% at placement and 40.7% on the routed chip before the standby clock gates; with them 7.0% at placement and 10.1% on the routed chip of the frozen RTL: pass
     - ``standby-01``, ``route-02``, ``route-03``
   * - R10
     - ``tx_phase``
     - pass
     - bench
   * - R11
     - ``j1_trace``
     - pass
     - bench
