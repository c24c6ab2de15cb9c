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
plan and the requirements without running anything. R18 to R22 concern the
metal-only revision of release 1.1 (release 1.2), R23 to R26 the
functional metal-only revision of release 1.2 (release 1.3), and R27 to R31
the all-layer respin of release 1.3 for power and area (release 2.0). Every
finding below held for the plan and is fixed in the Madurai-TOHP
Specification or the flow. R24 was a stated limitation of releases 1.1 to
2.0; release 2.1 fixed a flip inside a core reset, release 2.3 a copy
that a core reset cuts short, and release 2.4 a flip in the first cycles
after a core reset. The last column
names the bench run (``+test=NAME``), script or sign-off check that covers
it.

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
     - ``rx_clock_stop``: ``rx_clk`` stopped for 10 frames with 124 entries
       in the table, 123 of them written while it is stopped. The event
       count, read twice over SPI five frames apart, and K2 on ``tx_data``
       with MS-RDI are compared with the model.
   * - R2
     - ``ohb_tx`` is read only on ``add_clk``, so BIST reads launched by the
       core clock were missed, and BIST started over SPI changed BIST_EN while
       ``rx_capture`` wrote port A.
     - high
     - A second capture register on ``core_clk`` at ``ohb_tx`` port A. The
       test controller stops the scheduler and holds both line domains in
       reset around every BIST_EN change.
     - ``bist``: BIST started over SPI mid-traffic, with the RTL assertion
       that no port is enabled next to a BIST_EN change.
       ``tests/bist_netlist.sh``: BIST on the final netlist with ``add_clk``
       at a random phase and stopped.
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
       mid-traffic after odd and even configuration counts, with line bytes
       in every cycle around each reset, compared with the model.
       ``reset_core`` ends with a pad reset and a host write in the first
       cycle after it.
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
     - ``tests/scan_shift.sh``: flush, one load, capture and unload through
       every chain of the final netlist.
   * - R6
     - Three macros in one processor row needed 1,536 um of a 1,610 um core,
       and the overhead buffers side by side left 44 um between them.
     - high
     - Two macros per processor row with a 220 um channel, the data memories
       as a facing pair, the buffers at the south corners, corridors of at
       least 200 um, fillers beside every supply pad.
     - ``flow/check_floorplan.tcl`` in CI on the placed design, and the
       DRC of the finished GDS for the pad ring.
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
     - Hold items of sign-off in every mode at the slow and fast corners,
       and the flow's hold after repair with both corners loaded.
   * - R9
     - Both framers ran in standby at full activity, about 13% of full-load
       power before the clock trunks.
     - high
     - Root clock gates for the transmit domain, for ``rx_framer`` under LOS,
       and for the processor between events.
     - ``standby`` run, and ``tests/standby_power.sh`` on the final
       netlist, which fails above 15%.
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
     - ``j1_trace``: one AU-3 pointer stepped up from 521 and one down from
       522. A routine appends each channel's J1 bytes to a ring in DMEM and
       counts every byte that does not follow the one before, and these
       counts are compared with the model.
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
     - ``tx_phase``: one flip interval without a release. The transmitted
       sequence numbers never go back, and they rise by one wherever the
       model fixes the frame.
   * - R17
     - Gating ``rx_framer`` at once on loss of signal froze it in frame, so
       it resumed with false alignment.
     - high
     - On loss of signal the framer first goes out of frame and drops the
       markers, and only then is its clock stopped. A new frame search
       follows.
     - ``reframe``: LOS mid-frame, signal back at another phase, no SPE until
       framing is found again.
   * - R18
     - A new router session on a routed database stopped on DRT-1010 at SRAM
       and pad pins and on ODB-0370 at held cells, and with cells released
       took every net as new work.
     - high
     - Only the changed nets are routed. Every other net's wiring stands as
       special wiring of the same shapes while the router runs and is put
       back after. Do-not-touch is released on the used spares and their
       nets only.
     - ``eco-02``: a spare input moved to another tie and back; 2 nets
       rerouted, no other net or clock net changed.
   * - R19
     - After a core reset alone ``tx_toggle`` keeps its level, and the core
       end shows a level of 1 as an edge on leaving reset. Copying there
       would overwrite updates stored before the reset.
     - medium
     - In release 1.2 the transmit end's synchronizer and level follow the
       pad reset only, so a core reset shows no edge, and every edge after
       any reset copies.
     - ``reset_tx``, ``reset_core`` (toggle at 1 and at 0), ``bist`` (pad
       reset, BIST entry and exit); the fault patch restoring release 1.1
       fails ``reset_tx``. ``reset_core_running`` and ``bist_running`` give
       the same resets with the scheduler running, and
       ``tests/release_runs.sh`` plays all five on both releases' RTL.
   * - R20
     - The kit's antenna deck counts a driver that only a higher metal
       joins, and the output pads' inputs have no antenna data, so long
       nets pass unchecked.
     - medium
     - The stricter form of the deck runs on the final GDS as an own check.
       In the metal-only release 1.2, nets over the ratio were rerouted
       with jumps. From release 2.1 on, each SRAM input whose net
       spans more than a set length gets a diode at its pin before global
       routing (``flow/route/macro_diodes.tcl``): 300 um in releases 2.1
       and 2.2, 150 um from release 2.3.
     - ``antenna-01``: 34 markers on three SRAM input nets of release 1.1
       (worst 213.8), every core-to-pad net below the ratio. The own check
       lets a net stand up to 1.1 times the ratio (220 against 200), as
       sign-off's guidance on this kit allows, lists it, and fails beyond
       (drawn cases at 212.9 and 232.7).
   * - R21
     - ``[frozen]`` compares the revision with the base rebuilt in the same
       run, so it passes whatever the rebuild drew.
     - medium
     - The rebuilt base's database must equal release 1.1's by hash, and its
       GDS by a committed per-layer record. The two GDS files are compared
       layer by layer.
     - ``tests/base_identity.sh`` and ``flow/finish/compare_layers.py
       --metal-only``.
   * - R22
     - Hold at the fast corner passed by 1 ps on the ``store_addr`` paths,
       and the extraction leaves out the metal fill.
     - medium
     - Spare multiplexers add delay on the four paths under +20 ps, and
       hold is timed with a bound on the fill's coupling.
     - ``fill-01`` on release 1.1 (fill extracted as grounded metal: fast
       hold +0.001 to +0.020 ns); release 1.2's sign-off slack run reads
       +26.4 ps without the fill.
   * - R23
     - With the receive level on the pad reset but its arming still cleared
       by ``core_rx_rst_n``, a core reset at receive toggle 1 shows no level
       edge on release, so the first flip only arms. The scheduler runs one
       more unaligned frame and aligns 125 to 250 us after the reset.
     - medium
     - In release 1.3 the receive detector's synchronizer, level and arming
       follow the pad reset only, and only its pulse keeps
       ``core_rx_rst_n`` (``eco13/rtl.patch``). The first flip after a
       core, receive or BIST reset aligns the scheduler, and after the pad
       reset the first flip still only arms.
     - ``reset_core``: the scheduler aligns at the first receive flip after
       a core reset at toggle 1. The ``[[fault]]``
       ``tests/faults/rx_arming_on_rx_reset.patch``, which moves the arming
       back to ``core_rx_rst_n``, must fail it. ``reset_rx``: its first
       receive reset comes at receive toggle 1, and its clearing edge must
       give no pulse (model, and the monitor of ``make
       eco13-clear-edge``).
   * - R24
     - A core reset set and cleared by two CONTROL writes lasts 4 to 56 us.
       A transmit flip inside it, or the end of a copy that it cuts short,
       changes the write half with no copy, and the words that no event
       stores again go out with older overhead from the next flip on.
     - medium
     - Release 2.3: ``ohb_tx_copy`` keeps its destination half and one bit
       a word (current value in the destination or in the other half)
       through a core reset, inverts the bits at every flip, one inside a
       core reset included, and copies the words not yet current as the
       core leaves reset (specification, section 8.1). Release 2.4: a move
       of the write half is taken as a flip until the detector's pulse has
       left its own reset, and restarts the copy. Releases 1.1 to 2.3
       state it as a limitation with a host rule in the integration notes.
     - ``tx_flip_core_reset_copied``: a core reset spanning a transmit flip
       with the scheduler stopped, the copy expected as the core leaves
       reset. ``tx_copy_cut_store``: a store since the flip, then a core
       reset that cuts the copy. ``tx_copy_cut_flip``: a core reset that
       cuts the copy and spans the next flip. ``tx_flip_core_reset_end``:
       a core reset that ends one core cycle before the transmit level
       changes.
   * - R25
     - All patches in ``eco/`` go into one patched copy, so a release 1.3
       patch there gives release 1.2's configuration 1.3's RTL and bench
       while 1.2's database still equals its record, and no check runs on
       release 1.2 as it was released.
     - high
     - Release 1.3's patches and edits sit in ``eco13/`` and are applied
       after ``eco/`` to a copy of their own (``build/eco13/src``), which
       release 1.2's copy never sees. ``make signoff`` signs off all three
       configurations, each with its own scripts.
     - one clean ``make signoff`` with SIGNOFF PASS on all three
       configurations
   * - R26
     - The bench holds twelve runs, sign-off's maximum, so
       ``rx_half_core_reset`` can only be an extra bench, which the release
       run does not count, and a ``[[fault]]`` naming it matches no counted
       item.
     - medium
     - The receive case is folded into ``reset_core``: its first core reset
       comes at receive toggle 1 with an event released as the core leaves
       reset.
     - ``[[fault]]`` ``tests/faults/rx_detector_release_1_2.patch``,
       restoring release 1.2's receive detector, must fail ``reset_core``
       in release 1.3's sign-off, with and without ``--release``.
   * - R27
     - The locked bench is release 1.3's, so every sign-off run fails its
       lock item on a tree that still carries release 1.1's bench and
       patches. A partial fold fails too: release 1.1's RTL fails
       ``reset_core``, ``reset_tx`` and ``bist`` on the new bench, and the
       patches no longer apply once ``rtl/`` is folded.
     - high
     - The patches of releases 1.2 and 1.3 are folded in one commit:
       ``rtl/`` equals release 1.3's patched copy, ``tb/`` and
       ``tests/cases`` equal the lock, the revision targets and
       configurations leave the tree, and the extra runs and faults move
       into ``signoff/tohp.toml``. Releases 1.1 to 1.3 are rebuilt from
       the tree of their record by ``make releases-1x``.
     - ``signoff lock`` and ``.ci/run`` on the fold commit; one run of
       ``make releases-1x`` with its three verdicts
   * - R28
     - A plain spare flop fails the floorplan check as a flop without scan,
       and a scan flop fails it as a flop on no chain. A do-not-touch flop
       stops the tree builder (ODB-0370), and two flops a group take the
       spares past the spare check's 1.2 to 1.8% at 770,000 um2.
     - medium
     - One scan flop a group with every input tied, off the chains and
       named in the scan checks, free of do-not-touch; gates dropped to
       keep the share.
     - ``make flow-check`` and the tree stage on a placement with the new
       groups, the spare check on the routed chip, and the list of edits
       that the smaller groups still allow
   * - R29
     - Most repair buffers (62,619 of 64,473 um2 in ``route-09``) are made
       at placement, so a better global-route estimate recovers little.
       Unit regions in ``place-06`` acted as fences, stopped timing-driven
       placement (RSZ-2008) and grew the cell area after the tree.
     - medium
     - The placement estimate, which reads nets up to 100 fF about 1.55
       times heavy, is corrected first within the flow's settings and
       bounded by the electrical misses of ``route-06`` and ``route-08``.
       Repair is judged after global-route repair, and guided placement
       keeps timing-driven placement on.
     - ``tests/area_classes.tcl`` on the placed and globally routed
       databases of a trial at the corrected estimate, and the electrical
       check on one routed run
   * - R30
     - Sign-off's clock power needs a routed, extracted netlist, so each
       tree trial judged by it costs a route. The flow's own figures do not
       compare: global route reads the tree's nets at 142.9 pF against
       98.1 pF extracted, and the flow's power uses the slow corner and
       default activity.
     - medium
     - One tree-stage measure (typical corner, the workload's activity,
       clock-net capacitance scaled to the extraction), calibrated once on
       ``route-09``'s tree against its 10.48 mW. Only the chosen tree is
       routed.
     - the measure on ``route-09``'s tree database within a few percent of
       10.48 mW, then on each trial
   * - R31
     - A latency bound of 2.0 ns came from placement parasitics, which read
       the clock about 0.5 ns late, while sign-off's latency figure is a
       mean. On ``route-09``'s worst path the clock reaches the processor's
       root gate at 1.245 ns.
     - medium
     - The figure is named (maximum and mean register latency a clock at
       the slow corner on sign-off's extraction), read on ``route-09`` as
       the baseline, aimed at 20% below it, and its bound derived from the
       delay up to the root gates and the levels that the fanout needs.
     - the latency script on ``route-09``'s sign-off timing, then on one
       tree trial

2. Results
==========

The latest chip is ``route-09``, taken through the whole flow and one sign-off
run by ``make signoff`` in a clean clone of commit 410626a, with no stage
repeated. Its RTL is the frozen RTL (commit aaa5336) with two later changes.
After commit e7bdd0b an enabled channel shows LOP from its configuration
until its first pointer evaluation, and after commit fbcf0b5 each LOP level
leaves ``rx_pointer`` from a register. The sign-off run ends in SIGNOFF PASS.
In that run the twelve bench runs pass on the RTL, and sign-off's gate-level
simulation passes the same twelve runs on the synthesized netlist and on the
final netlist of ``route-09``, each from four initial states. The table gives
the result of each finding's test or run on that chip. Every finding has a
covering run, and where the run covers only part of the finding, the result
says so. A result marked as an estimate rests on typical-corner power with
the SRAMs' scalar power entries.

.. list-table::
   :header-rows: 1
   :widths: 6 30 46 18

   * - ID
     - Test or run
     - Result on ``route-09``
     - Source
   * - R1
     - ``rx_clock_stop``
     - pass
     - bench, gate level
   * - R2
     - ``bist`` with the BIST_EN assertion; ``tests/bist_netlist.sh`` with
       ``add_clk`` at a random phase and stopped
     - The bench run passes. Netlist BIST passes in both conditions (seed
       20261220, ``bist_done`` at core cycle 5,160). A mutant of the BIST
       engine's wait count, which sets the settling time around each
       BIST_EN change, survives the bench.
     - bench, gate level, own script
   * - R3
     - ``reset_rx``, ``reset_tx``, ``reset_core``
     - pass. The mutant that removes the reset from the second stage of
       the reset synchronizer ``u_add_core`` is caught by the run
       ``faults``. A mutant that never resets ``u_tx_pointer.stream_index``
       survives the bench.
     - bench, gate level
   * - R4
     - ``reframe``
     - pass
     - bench, gate level
   * - R5
     - ``tests/scan_shift.sh``: flush, one load, capture and unload per
       chain
     - pass on the final netlist: 3,745 flush bits and 4,980 captured bits,
       0 errors. The simulation has no delays. Shift-mode hold passes in
       sign-off's static timing (R8).
     - own script
   * - R6
     - ``flow/check_floorplan.tcl`` on the placed design; DRC of the
       finished GDS
     - The floorplan check passes in CI on the placed database of commit
       410626a, whose checksum equals that of the placed database of
       ``route-09`` (49.0% utilization at placement, pipeline channel at 29%
       density). The DRC of the finished GDS passes with no marker from 863
       rules, fill density included. The kit's 961 Pad.fR markers where its
       bond pads meet its I/O cells are not counted.
     - CI, sign-off
   * - R7
     - ``io_bypass`` with the load register assertion
     - pass
     - bench, gate level
   * - R8
     - hold items of sign-off in every mode; the flow's hold after repair
       with both corners loaded
     - pass. Hold passes in every mode at every corner (worst 0.129 ns
       slow, 0.001 ns fast), and the SRAM input pins have at least 0.174 ns
       at the slow corner and 0.054 ns at the fast corner. The fast SRAM
       figures use the kit's SRAM Liberty at -55 C against -40 C for the
       cells. In ``shift`` the scan inputs have 0.857 ns (slow) and
       0.324 ns (fast), and the add bus input registers 1.315 ns and
       0.429 ns. The flow's final report after routing, with both corners
       loaded, gives +0.001 ns. The fast-corner figure passes by 1 ps, on a
       path from the I/O fabric to the transmit copy.
     - sign-off, flow
   * - R9
     - ``standby`` run; ``tests/standby_power.sh``
     - 35.2% at placement (``standby-01``) and 40.7% on the routed chip of
       ``route-02`` before the standby clock gates. With them, 7.0% at
       placement and 10.8% on ``route-09`` (3.351 against 30.887 mW), which
       passes. That figure is an estimate.
     - bench, own script
   * - R10
     - ``tx_phase``
     - pass
     - bench, gate level
   * - R11
     - ``j1_trace``
     - pass. The run lasts about eight frames, so the 16-byte trace does
       not wrap and is not read end to end. The extra bench run
       ``frame_loss``, which reads back the J1 trace rings of seven
       channels, passes on the RTL in the coverage run of sign-off.
     - bench, gate level, coverage
   * - R12
     - ``j1_trace``, ``workload``
     - pass
     - bench, gate level
   * - R13
     - ``io_bypass`` (write x5, I/O load, other, read x5)
     - pass
     - bench, gate level
   * - R14
     - ``reframe`` with ``rx_clk`` 20 ppm slow
     - pass
     - bench, gate level
   * - R15
     - ``io_bypass``, host reads and writes of IMEM and DMEM while events
       run
     - pass
     - bench, gate level
   * - R16
     - ``tx_phase``
     - pass. The mutant that marks the word on the store address as stored
       in every cycle, whether a store takes place or not, is caught by the
       run ``reset_tx``.
     - bench, gate level
   * - R17
     - ``reframe``, LOS twice mid-frame with the line back at another phase
     - pass
     - bench, gate level

R18 to R22 concern release 1.2, and their results come from run ``eco-05``
(``make signoff`` of both releases from a clean clone of commit 94a44ba),
the trial ``eco-02`` and, for the runs added to R19, run ``eco-06``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 46 18

   * - ID
     - Test or run
     - Result on release 1.2 (``eco-05``)
     - Source
   * - R18
     - ``eco-02`` (trial); ``flow/eco/compare_wires.py`` and sign-off's
       ``frozen`` and ``goals`` in ``eco-05``
     - pass. The trial rerouted 2 nets and no other net. In ``eco-05`` 17
       nets' wiring changed and no clock net's; sign-off counts 22 nets
       rerouted and 0 cells added, removed, resized or moved.
     - layout, sign-off
   * - R19
     - ``reset_tx``, ``reset_core``, ``bist``; fault ``first_flip_arms``;
       ``reset_core_running`` and ``bist_running`` (extra bench);
       ``tests/release_runs.sh``
     - pass on release 1.2's RTL, synthesized and final netlists; the fault
       patch restoring release 1.1 fails ``reset_tx``. On release 1.1's RTL
       ``reset_tx``, ``reset_core`` and ``bist`` fail, because 1.1 also
       loses what is stored before the first flip after a core reset with
       the toggle at 0, the pad reset and BIST; ``reset_core_running`` and
       ``bist_running`` pass on both releases (``eco-06``).
     - bench, gate level, faults
   * - R20
     - ``tests/antenna_strict.sh`` on both releases' GDS
     - pass within sign-off's guidance. Release 1.1: three SRAM input nets
       over the ratio of 200 (213.8, 210.9, 205.0). Release 1.2: only the
       clock net to ``dmem1`` A_CLK (213.8), which is held with the clock
       tree. Every core-to-pad net is below the ratio in both. Release 2.3:
       ``route-20`` (300 um) failed on three SRAM input nets beyond the
       tolerance (worst 265.5); ``route-21`` (150 um) passed with 0 markers.
     - own check
   * - R21
     - ``tests/base_identity.sh``; ``flow/finish/compare_layers.py
       --metal-only --xor``
     - pass. The rebuilt base's database has release 1.1's sha256 and all
       58 layers equal its record; 13 layers differ in release 1.2, all
       Metal1 to Metal5, Via1 to Via4 and metal fill.
     - layout
   * - R22
     - ``make eco-fill-timing``
     - pass. Fast hold +26.3 ps on sign-off's extraction and +34.8 ps with
       the drawn fill, in every mode; no endpoint under +20 ps on either
       at the slow, typical or fast corner.
       The geometric bound on the fill reads -128 ps and is not taken as
       the chip's (``fill-01``).
     - timing

R23 to R26 concern release 1.3. The results below are from run ``eco-07``
(release 1.3 built and signed off on a build that held releases 1.1 and
1.2) unless a row names ``eco-08`` or ``eco-09``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 46 18

   * - ID
     - Test or run
     - Result on release 1.3
     - Source
   * - R23
     - ``reset_core``; fault ``rx_arming_on_rx_reset``
     - ``reset_core`` passes on release 1.3 and fails on 1.1 and 1.2; the
       fault fails it (the scheduler aligns one frame late). No bench
       output shows a pulse from the clearing edge of ``reset_rx``'s
       receive reset: a fault whose pulse follows the pad reset
       (``tests/faults/rx_pulse_on_pad_reset.patch``) passes all twelve
       runs. ``make eco13-clear-edge`` binds a monitor into the core
       (``tests/rx_clear_edge_monitor.sv``) that allows one pulse for each
       receive flip after the first; it passes the twelve runs and fails
       that fault in ``reset_rx`` and ``bist`` (a check added after
       ``eco-07`` and run by ``make ci``).
     - bench, faults
   * - R24
     - ``tx_flip_core_reset_copied``, ``tx_copy_cut_store``,
       ``tx_copy_cut_flip``, ``tx_flip_core_reset_end``
     - ``tx_flip_core_reset_copied`` fails on 1.1 to 2.0 and passes from
       2.1 on. ``tx_copy_cut_store`` and ``tx_copy_cut_flip`` fail on 2.2
       (38 and 93 sent in row 8, column 8 where 39 and 94 are expected) and
       pass from 2.3 on. ``tx_flip_core_reset_end`` fails on 2.3 (28 sent
       where 123 is expected) and passes on 2.4; with the reset's end moved
       in 25 one-cycle steps across the flip, 2.3 fails at three adjacent
       steps and 2.4 at none (bench under Verilator, scratch cases not
       kept).
     - bench
   * - R25
     - ``make signoff`` of releases 1.1, 1.2 and 1.3 from a clean clone
     - ``eco-09``: releases 1.1 and 1.2 rebuilt equal to their records,
       SIGNOFF PASS on ``tohp``, ``tohp-eco`` and ``tohp-eco13`` in the
       one target, every own script passing on each release. In
       ``eco-08`` release 1.2's sign-off run had been killed for memory
       with three sign-off runs side by side; ``make signoff`` now runs at
       most two at once
     - sign-off
   * - R26
     - fault ``rx_detector_release_1_2`` against ``reset_core``, with and
       without ``--release``
     - fails ``reset_core`` in sign-off (J0 ``01`` sent where the last
       complete frame has ``5b``), in ``eco-08`` and in the release run
     - faults

R27 to R31 concern release 2.0. Each result names its run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 46 18

   * - ID
     - Test or run
     - Result on release 2.0
     - Source
   * - R27
     - ``signoff lock``; ``.ci/run`` on the fold commit; ``make
       releases-1x``
     - ``fold-01``: LOCK PASS (107 locked files), the model's cases equal
       the lock's, ``rtl/`` equal to release 1.3's patched copy;
       ``.ci/run`` passed on a clean clone of e0b8b6b. ``make
       releases-1x`` (``rel-01``): SIGNOFF PASS on ``tohp``, ``tohp-eco``
       and ``tohp-eco13``, releases 1.1 and 1.2 equal to their records,
       every own script passing
     - lock, bench
   * - R28
     - ``make flow-check``, the tree stage and the spare check
     - ``spare-01``: the floorplan and scan checks pass with one scan flop
       in each of 49 groups and fail on a spare flop put on a chain, a
       functional flop left off and a held spare flop. ``route-10``: the
       tree stage ran with the new groups (no ODB-0370), and the spare
       check on the routed chip passes (1.48%, farthest cell 169.3 um).
       Release 1.2's edits still fit; ``tx_flip_core_reset_copied`` would
       need two spare flops. ``route-12``: 50 groups, 1.49%, one spare flop
       each, none held; the check failed on 82 tie cells that SRAM input
       diodes loaded past 8 pins (a fault of the tie sharing, fixed in
       6d03c0a). ``route-14`` (release 2.0): 49 groups, 1.47%, farthest
       cell 169.7 um, 194 shared tie cells of at most 8 loads; the spare
       check and the scan checks pass
     - layout
   * - R29
     - area by class on a trial at the corrected estimate
     - ``place-07``: repair at global route 68,225 to 59,208 um2 at the
       signal factor 1.28; ``route-10``: electrical passes on the routed
       chip at every corner. Repair and hold stay at 72,953 um2, over the
       40,000 um2 goal. ``route-12``: repair 62,230 and hold 15,985 um2;
       electrical failed on tie nets along SRAM edges (same fault).
       ``route-14``: electrical passes in every mode and corner; repair
       61,387 and hold 16,607 um2, the goal missed after three attempts
     - layout
   * - R30
     - the tree-stage power measure on ``route-09``
     - ``base-01``: 10.491 mW on ``route-09``'s tree against 10.48 mW;
       ``tree-01``: 5.67 mW for the planned tree on ``route-09``'s
       placement; ``route-10``: sign-off reads 4.487 mW routed.
       ``route-11``: the standby script at the tree stage, 3.307 mW of
       standby cells, 2.636 mW with gates at their trunk's start and
       hand-built tap trees; ``route-12`` routed: 15.8%. ``route-14``:
       sign-off reads 4.264 mW of clock network power; the standby ratio
       is 15.4% (trunk nodes sized from their load took 0.10 mW of
       standby at the tree stage of ``route-13``'s placement)
     - power
   * - R31
     - the latency script on ``route-09``
     - ``base-01``: maxima 3.362, 2.883 and 2.758 ns (core, rx, add);
       ``route-10``: 3.170, 2.966 and 3.114 ns, over the bounds of 2.690,
       2.306 and 2.206 ns; the bound's derivation is in ``tree-01``.
       ``route-12``: not run when its record was written. ``route-14``
       (release 2.0): 3.696, 3.079 and 3.279 ns, means 2.407, 2.643 and
       2.821 ns; the bound is missed. ``lat-01``: four tree trials at global
       route and an estimate of the least latency from the gates, the
       fanout levels and the wire (2.28, 2.34, 2.43 ns); ``route-16``:
       2.847, 2.743 and 2.651 ns with SIGNOFF PASS, not released (strict
       antenna deck failed)
     - timing
