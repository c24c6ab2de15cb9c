<!-- README.md : Madurai-TOHP chip, status and use -->

# Madurai-TOHP

Madurai-TOHP terminates and processes the overhead of one STM-4 line for a
multiplexer line card. It frames, descrambles and checks the receive line,
interprets the AU pointers of 12 AU-3 or 4 AU-4 channels and hands the
payload to a mapper on the drop bus. In the other direction it takes the
mapper's add bus, generates pointers and parity and scrambles the transmit
line. An RV32I processor with eight register contexts runs one routine in
each slot of a 125 us frame on the overhead that two double-buffered SRAMs
carry between the line clocks and the 120 MHz core clock. A host reaches
registers, program and tables over SPI, and a test controller runs memory
BIST on all eight SRAMs. The chip is one flat level, `tohp`, in IHP SG13G2
with 75 pads. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`, the data for chip integration in
`doc/integration.rst`, and the review findings with their tests in
`doc/design_review.rst`.

![Routed tohp chip: pads (yellow), SRAM macros (red), standard cells (blue), top-metal grid](runs/tohp_final.png)

The picture is the routed database of run `route-09` (see `runs/`).

![Release 1.2: changed wiring (red) over the cells (faint), macros and pads](runs/release-1.2-changes.png)

The second picture is release 1.2's database from run `eco-05`, without
the top-metal grid: the wiring of the 22 nets that the revision changed is
drawn in red, widened by 3 um on each side so that it shows at this scale,
and the five spare logic cells that it uses in green (`make eco-picture`).
The tie-high that it uses is not marked.

## Status

**Release 1.2** is signed off. It is a metal-only revision of release 1.1:
its base layers, every placed cell and its top metals are release 1.1's,
and only Metal1 to Metal5, their vias and their fill change. Its sources are
release 1.1's frozen RTL and scripts with the patches and edits in `eco/`.
Run `eco-05` took a clean clone of commit 94a44ba through one `make
signoff`: it rebuilt release 1.1, found it equal to release 1.1's records
(`tests/base_identity.sh`: final database sha256 260ebab1... and all 58
layers of `runs/release-1.1-layers.tsv`), gave **SIGNOFF PASS** on `tohp`
(29 passed, every figure equal to `route-09`'s), built release 1.2 on it and
gave **SIGNOFF PASS** on `tohp-eco` (31 passed: frozen, goals with 0 cells
added, removed, resized or moved and 22 nets rerouted, faults, record),
with every own script passing on each release, the strict antenna deck
included. `signoff run signoff/tohp_eco.toml --release` on the same results gave
SIGNOFF PASS with the release bars (32 passed, lock included), and `make
eco-handoff` wrote release 1.2's views and read each back. `runs/eco-05.rst` records the run.

Run `eco-06` repeated the whole `make signoff` from a clean clone of commit
16da874, which adds two reset runs to release 1.2's bench and plays the
reset runs on both releases' RTL (`tests/release_runs.sh`). It took 118
minutes and gave the same verdicts and figures: release 1.1 rebuilt equal
to its records, **SIGNOFF PASS** on `tohp` (30 passed, lock included) and on
`tohp-eco` (32 passed, lock included; coverage 98.5% of lines and 95.5% of
branches, mutants 28 of 30 and 19 of 20, with the new runs passing), the
same 13 changed layers, the reset runs as expected on both releases and
every own script passing on each. `signoff run signoff/tohp_eco.toml
--release` at 16da874 on `eco-05`'s results passed again (32 passed). The
one commit after it, 2c88d0f, adds a listed miss (below) and changes no
input of the flow or of a sign-off run. `runs/eco-06.rst` records it.

| Item | State |
|---|---|
| Transmit copy from the first flip after any reset (specification sections 3 and 8.1, `eco/rtl.patch`) | closed in 1.2: `reset_tx`, `reset_core` (toggle at 1 and at 0) and `bist` pass on release 1.2's RTL and netlists; the fault patch restoring release 1.1 fails `reset_tx`, and on release 1.1's RTL all three fail (`tests/release_runs.sh`, `eco-06`) |
| Routing of changed nets with every other net held (`flow/eco/route_changed.py`) | closed: trial `eco-02` rerouted 2 nets and no other net or clock net; in `eco-05` 17 nets changed wiring, no clock net |
| Function from spare cells (`eco/function.edits`) | closed: one spare buffer and one spare tie (integration notes, section 15); sign-off's equiv and rtl pass |
| Hold of +20 ps at every endpoint (`eco/hold.edits`) | closed: four spare multiplexers; fast hold +26.3 ps on sign-off's extraction and +34.8 ps with the drawn fill, every mode (`eco-05`) |
| Timing with the fill's coupling (`flow/eco/fill_timing.sh`) | closed: release 1.1 in `fill-01` (slow and fast), release 1.2 in `eco-05` (slow, typical and fast), all three modes; the fill costs 139 ps of slow setup (+0.613 ns) |
| Fill clearance set from that timing | kept at 0.2 um: 0.5 um costs 9 ps of hold on the `store_addr` paths and drops a Metal2 window to 24.1% (`fill-01`) |
| Strict antenna deck (own check `antenna_strict`) | passes on both releases within sign-off's guidance of 220 against the ratio of 200; release 1.1 has three SRAM input nets over 200 (worst 213.8), release 1.2 reroutes the two data nets and keeps the clock net to `dmem1` A_CLK at 213.8, held with the clock tree |
| Changed masks (`flow/finish/compare_layers.py --metal-only --xor`) | 13 of 58 layers differ: Metal1 to Metal5, Via1 to Via4, and the fill of Metal2 to Metal5 |
| Release run, hand-off views, tag | done: `--release` SIGNOFF PASS (32 passed), 14 views written and read back, tag `1.2` |
| Core-reset, pad-reset and BIST runs passing on release 1.1 as well | closed by two runs with the scheduler running, `reset_core_running` (core reset with the toggle at 1 and at 0) and `bist_running` (pad reset, BIST entry and exit): both pass on the RTL of both releases (`tests/release_runs.sh`, `eco-06`). `reset_core` and `bist`, which stop the scheduler after a store before the first flip, still fail on release 1.1, because 1.1 loses that overhead after those resets too; they were kept as they are |
| Strict antenna ratio under 200 on every net of release 1.2 | open: the clock net to `dmem1` A_CLK stays at 213.8 (within the 220 that sign-off's guidance lets stand) |
| Receive half read by the event released as the core leaves a core reset | open in both releases: the listed miss `rx_half_core_reset` fails on each (`make eco-listed-misses`, `eco-06`); not fixed |
| Revision router checking its result with the held wires as regular wiring | open: `eco-03`'s three Metal2 spacings were found by sign-off, not by `flow/eco/route_changed.py` |

Release 1.1 stands as below.

Release 1.1 is **signed off**. Run `route-09` took commit 410626a from a
clean clone through the whole flow to a sealed and filled GDS in one
`make signoff`, with no stage repeated, and its `signoff run` gave
**SIGNOFF PASS** on every check in the modes `func`, `shift` and `bist` at
three corners (29 passed; frozen, rebuilt, levels, faults and record not
applicable). Every own script passed beside it. Before the sign-off run
started, the clone was brought to commit 28ee3d8, which empties
`signoff/pending`; the commits in between change documents, run records and
analysis scripts, none an input of the flow. `runs/route-09.rst` records the
run, and `runs/signoff.csv` its recorded figures (commit 57ac960).

Closed since `route-06`, the last run before release 1.0:

- routing and DRC: the repair hook reads slack on a written copy of the
  routed database, so that the router's patches stay (0 router and 0 DRC
  markers, where `route-06` had 39,420);
- crossings: each LOP level leaves `rx_pointer` from a register on the
  receive stage clock (RTL, commit fbcf0b5);
- grid and IR drop: the scan-input delay cells are held only once their
  supplies are connected (drop 0.33% on VDD, 0.24% on VSS);
- clock slew at the typical corner: leaf nets whose registers span more
  than 400 um are cut, each part with its own buffer (117 ps against 150);
- electrical: the repair round after routing sizes up the driver of each
  capacitance or slew miss that the check of the routed copy lists (0 pins
  over in every mode and corner).

Runs `route-07` (stopped at global route) and `route-08` (its sign-off cut
off by a machine shutdown, electrical open) lie in between. The correlation
of the flow's estimates with sign-off is in `runs/corr-01.rst` and
`runs/corr-02.rst`, and the hand-off views are built by `make handoff`.

**RTL.** The RTL was frozen at commit aaa5336. Two changes followed. At
commit e7bdd0b an enabled channel that no AU-4 leaves unused shows LOP from
its configuration until its pointer is first evaluated, as the
specification's section on pointer interpretation states (the long run
`lop_start` failed on the frozen RTL and passes since). At commit fbcf0b5
each LOP level leaves `rx_pointer` from a register, so that sign-off's
crossing check sees one register per crossing.

The figures below come from `route-09` and its sign-off. The power and
standby figures are estimates, because they rest on power at the typical
corner alone, from activity without cell delays, and on the SRAMs' scalar
power entries.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Line throughput, one byte per line clock without gaps (at least 38,880 bytes compared) | 142,509 bytes, 0 gaps | bench `workload` | met |
| Events: at least 256 completed, none over its slot | 387 events, 0 overruns | bench `workload` | met |
| First instruction of an event within 5 core cycles | RTL assertion holds in every bench run | bench, all runs | met |
| Core clock 120 MHz, setup at the slow corner with 5% OCV | +0.752 ns at sign-off in `func` and `bist` (`shift` +1.826 ns) | `route-09` | met |
| Hold at the slow and fast corners (R8) | every mode and corner passes: +0.129 ns slow, +0.001 ns fast (fast SRAM view at -55 C) | `route-09` | met |
| Line clocks 77.76 MHz, port budgets against the forwarded clocks | port budgets (sdc) and port register skew (clocks) pass in every mode | `route-09` | met |
| Square core at 52% utilization | 1,706.88 x 1,708.56 um core, die 2,437 x 2,760 um (6,726,120 um2, goal at most 6,730,000), 52.6% after routing | `route-09` | met |
| About 30,000 placed instances | 37,858 standard cells after routing, 33,989 at placement (spares in), `SCHED_ENTRIES` = 124 | `route-09` | over by 26% after tree and repair |
| Eight SRAM macros, 75 pads | 8 macros, 75 pads | `route-09` | met |
| Full scan, eight chains on functional pins (R5) | 7,799 flops in 8 chains of 843 to 1,378; shift, capture and unload pass on the final netlist (3,745 flush and 4,980 captured bits, 0 errors) | `route-09` | met |
| No unknown control output after reset (four-state) | `tests/four_state.sh` passes | `route-09` | met |
| Memory BIST on the netlist, `add_clk` at a random phase and stopped (R2) | pass on the final netlist, all eight macros, `bist_done` at core cycle 5,160 (limit 5,189), `bist_fail` low | `route-09` | met |
| Standby power under 15% of full-load standard-cell power (R9) | 10.8% on the routed chip (estimate) | `route-09` | met |
| Static IR drop under 1.6% at full-load power | VDD 0.330% (3.96 mV), VSS 0.244% (2.92 mV) | `route-09` | met |
| Spare groups near 1.5% of cell area, every cell within 200 um | 49 groups, 1.43% of cell area, farthest cell 175.7 um | `route-09` | met |
| Zero DRC, LVS and antenna errors on the final GDS | DRC 0 (863 rules with density), LVS 26 of 26, antenna 0 nets | `route-09` | met |
| Sign-off checks lock, design, bench, coverage, mutants | all pass: lines 98.5%, branches 95.5%, mutants 28 of 30 and 19 of 20 | `route-09` | met |

### Final chip

The final GDS of `route-09`, from its sign-off run and own scripts. Slack at
each mode and corner, the worst of the register and port checks:

| Mode | Corner | Setup WNS | Hold WNS |
|---|---|---|---|
| func | slow_1p08V_125C | +0.752 ns | +0.129 ns |
| func | typ_1p20V_25C | +3.179 ns | +0.059 ns |
| func | fast_1p32V_m40C | +4.348 ns | +0.001 ns |
| shift | slow_1p08V_125C | +1.826 ns | +0.129 ns |
| shift | typ_1p20V_25C | +4.420 ns | +0.059 ns |
| shift | fast_1p32V_m40C | +5.750 ns | +0.001 ns |
| bist | slow_1p08V_125C | +0.752 ns | +0.129 ns |
| bist | typ_1p20V_25C | +3.179 ns | +0.059 ns |
| bist | fast_1p32V_m40C | +4.348 ns | +0.001 ns |

The other results of the same run:

| Item | Result |
|---|---|
| Power at full load | 65.8 mW (sign-off, typical corner, workload activity, pads' switching in; estimate) |
| Standby power | 10.8% of full-load standard-cell power (`tests/standby_power.sh`; estimate) |
| IR drop per rail | VDD 0.330% (3.96 mV), VSS 0.244% (2.92 mV); static, supplies at the pads, the pads' own current left out |
| DRC | 0 markers (863 rules of the kit's deck, density included); the kit's 961 Pad.fR markers where its bond pads meet its I/O cells are not counted |
| LVS | pass (26 of 26 items) |
| Antenna | 0 nets; the output pads' inputs have no antenna data in the LEF and are not checked |
| Routing | 0 violations, 0 opens of 36,478 signal nets, 0 shorts |
| Electrical | 0 pins over in every mode and corner; worst slew at the fast corner 0.305 ns against 0.38 ns |
| Clock slew at typical | 117.05 ps against 150 ps (7,799 register pins) |
| Core, die | 1,706.88 x 1,708.56 um, 2,437 x 2,760 um with seal ring |
| Utilization | 52.6% (`tests/utilization.tcl`, bounds 51 to 53%) |
| Standard cells | 37,858 (831,313 um2), decap and fill excluded |
| BIST on the final netlist | all eight macros pass, `bist_done` at core cycle 5,160, `bist_fail` low, `add_clk` at a random phase and stopped |

Hold at the fast corner passes by 1 ps, on a path from the I/O fabric's
store address to the transmit copy. The repair round after routing took it
to +0.050 ns on its own session's parasitics, which the extraction reads as
+0.001 ns.

### Sign-off run

One `signoff run signoff/tohp.toml -j 8 --record` on the layout of
`route-09`, every check in every mode and corner:

| Check | Result |
|---|---|
| lock, design, size, structure, placement, antenna, bench, equiv, crossings, parasitics, corners, slack, electrical, clocks, grid, ir, routing, power, exceptions, constrained, sdc, coverage, macros, lvs, gatesim, rtl, mutants, drc, goals | pass |
| frozen, rebuilt, levels, faults, record | not applicable (nothing frozen, no rebuilt view, no hardened block, no fault listed; the figures were recorded, not compared) |
| Own: utilization, spare coverage, signal layers, scan shift, four-state, BIST on the netlist, standby power, long runs | pass |

### Flow figures beside sign-off

On the slow corner in `func`, the flow's check of the routed copy on
sign-off's extraction read +0.752 ns of setup and +0.001 ns of hold after
the repair round, and the flow's final report
(`flow/finish/final_timing.tcl`) read the same, equal to sign-off's. At global route the flow read
-0.517 ns after its repair, with the wire RC fitted on `route-03`: 1.27 ns
pessimistic on the worst path. `runs/corr-02.rst` splits that gap path by
path. It is cell delay on short nets, which the global-route estimate
builds from 7.2 um grid cells and reads at about twice their extracted
wire, while nets above 100 fF agree within 8%. One factor cannot serve
both, so the fit stays, and the cost is the repair at global route (56 setup
buffers).

### Area by class

`tests/area_classes.tcl` splits the standard-cell area of `route-09` by
class. The tree is most of the growth after placement; scan, repair and
spare cells were in place before it.

| Class (um2) | Placement | Final |
|---|---|---|
| logic from synthesis | 150,056 | 150,312 |
| flops and latches | 495,364 | 495,373 |
| clock tree buffers and gates | 463 | 93,071 |
| hold buffers | 0 | 8,557 |
| repair buffers | 62,619 | 64,473 |
| spare cells | 11,736 | 11,736 |
| tie cells | 6,038 | 6,038 |
| antenna diodes | 0 | 1,252 |
| scan cells of the flow | 0 | 501 |
| total | 726,275 | 831,313 |

## Verification

The twelve bench runs pass on the RTL, and sign-off's gate-level simulation
passes the same twelve runs on the synthesized netlist and on the final
netlist of `route-09`, each from four initial states (24 of 24 items).
The extra bench run `frame_loss` reaches
framing lost to bad A1/A2 bytes, OOF, LOF and its clearing, LOP after eight
invalid pointers and the 16-byte J1 trace read back end to end, and passes;
it is too long for the bench's budget, so it counts for coverage and
mutants as an extra bench (which a release run does not count). The long
run `lop_start` (LOP of an enabled channel before its first pointer
evaluation) failed on the frozen RTL, passes since e7bdd0b, and runs in
`make signoff` (`tests/long_runs.sh`).

Release 1.2's bench adds two extra runs, `reset_core_running` and
`bist_running`, which pass in its sign-off (`eco-06`). `tests/release_runs.sh`
(`make eco-release-runs`, also in `make ci` and `make eco-signoff`) builds
release 1.2's bench with Verilator on each release's RTL and plays five
reset runs: the two new ones pass on both releases, and `reset_tx`,
`reset_core` and `bist` pass on 1.2 and fail on 1.1 with a transmit
comparison, as they must. It was seen failing with 1.2's RTL given as
1.1's and with a case folder missing. One run is a listed miss:
`rx_half_core_reset` fails on both releases (`make eco-listed-misses`,
weaknesses below).

Mutants: 28 of 30 over all modules and 19 of 20 in control logic are killed in
`route-09`'s sign-off run (27 of 30 and 18 of 20 by the bench alone, without
the extra bench, which is what a release counts). The runs `faults`
(a core reset while `add_clk` is stopped) and `reset_tx` (the copy after a
transmit reset) were extended to kill two survivors. Three survivors remain,
each shown to change no output by a module-level equivalence proof
(`make mutant-proofs`: SymbiYosys, abc pdr, from a zero start with every
input free; seen failing on the bench-killed mutants 96, 101 and 15;
sign-off's own proof does not finish on the whole chip). The proof of
mutant 5 compares the BIST clock only while BIST is enabled, since it does
toggle while the engine is idle:

| Mutant | Change | Why no test reaches it |
|---|---|---|
| 5 | test enable of the BIST engine's clock gate stuck at 1 | the engine's registers are then clocked outside a BIST run; the wait count runs from 0 to 2 after reset and is cleared on entry to the quiesce state, and the capture registers are read by nothing; only power changes |
| 17 | `u_tx_pointer.stream_index` not reset | the old value lasts until the first clock edge after a transmit reset and changes one frame-start flag, which feeds B1 over bytes that are all zero while the line is off |
| 90 | bit 2 of the BIST wait count inverted in a read phase | the count is not read in that state and is cleared on entry to the drain state, so the BIST length and `bist_done` do not change |

Weaknesses known and left open:

- Release 1.1 only (closed in 1.2): overhead that events write between a
  reset and the first toggle edge after it is lost one frame later, because
  the core's write half changes at that edge without a copy. This holds
  after a transmit reset, the pad reset, BIST and a core reset with
  `tx_toggle` at 0: the release 1.2 runs `reset_tx`, `reset_core` and `bist`
  all fail on release 1.1's RTL. Both releases lose the words stored into
  half 0 since the last flip when a transmit reset comes with the toggle at
  1, and a flip inside a core reset is not copied; no run tests the latter.
- Both releases: an event released in the first cycles after a core reset
  latches the receive half while the receive edge detector is still held in
  reset, because its reset (`core_rx_rst_n`) ends two core cycles after that
  of the scheduler (`core_rst_n`). The detector's level then reads 0, so
  with the receive toggle at 1 that event reads the half that the receiver
  is filling instead of the last complete frame. Release 1.1 has the same
  on the transmit side, where such an event writes into the half being
  sent; release 1.2's transmit level follows the pad reset only and closes
  that. The receive side was found by reading a trace of `reset_core` under
  Icarus and is not fixed. The run `rx_half_core_reset` shows it: it fails
  on both releases (J0 of the frame being captured sent instead of the last
  complete frame's; on release 1.1 the transmit side fails as well) and is a
  listed miss, played by `make eco-listed-misses` and by nothing that CI or
  `make signoff` runs. The other bench runs stop the scheduler during a
  core reset or release their first event later, so none of them sees it.
- Under Icarus, `reset_core` and `reset_core_running` fail on both releases:
  the kit's SRAM model leaves unwritten words unknown, and the first frame
  event after the pad reset reads such a word of the receive half, which
  Verilator reads as 0. With that memory set to 0 at time 0 the run passes
  under Icarus. `tests/release_runs.sh` therefore uses Verilator, as
  sign-off does.
- The new check in `faults` holds only while the add end has answered
  exactly one transfer since its last reset, which the run's order gives.
- The bench runs take about 50 s of processor time against the 40 s that
  sign-off asks for; `frame_loss` alone takes about 32 s.
- Sign-off's extraction does not see the metal fill. The project's own
  timing with the fill extracted as grounded metal (`fill-01`, `eco-05`)
  stands beside it; floating fill, which couples neighbouring nets instead,
  is not modelled, and the geometric bound on the fill's capacitance, about
  seven times the extraction, reads fast hold at -0.128 ns at an `rf1` BIST
  data input and was not tightened.
- Release 1.2 keeps the clock net to `dmem1` A_CLK at a strict antenna ratio
  of 213.8 (limit 200), within the 220 that sign-off's guidance allows; it
  is held with the clock tree, so the revision does not reroute it.
- The revision's router session checks the new wiring against the held
  wires as special wiring, and in `eco-03` missed three Metal2 spacings that
  sign-off's routing check found; their neighbours are now rerouted by
  name in `eco/function.edits` and `eco/hold.edits`. A later revision
  would meet the same gap: `flow/eco/route_changed.py` does not check its
  result with the held wires as regular wiring.
- In shift mode the false path and maximum delay from `rst_n` cover the
  reset pin of every flop, because every domain reset follows `rst_n`
  there; this is safe only while the tester holds `rst_n` through shift
  and capture, which no document states (integration notes, section 14).
- The placement is one block of cells over most of the core (the layout
  picture); the unit placement of the specification's floorplan section is
  not enforced. Regions that guide the line paths beside their buffers and
  pads were tried in `place-06`, and their global route did not converge,
  so they stay off (`TOHP_PLACE_GUIDES`).
- The global-route estimate is 1.1 to 1.4 ns pessimistic in setup on this
  floorplan, because it reads short nets at about twice their extracted
  wire (`runs/corr-02.rst`). The placement estimate reads nets up to
  100 fF about 1.55 times heavy as well, so repair at placement overworks.
- Release 1.1 only: hold at the fast corner passes by 1 ps (release 1.2
  reads +26.3 ps on sign-off's extraction and +34.8 ps with the fill). The repair round after routing
  judges hold on its own session's parasitics, which read that path at least
  49 ps better than the extraction, and it is not repeated when the routed copy
  reads less margin than its target.
- In `route-09` the repair round counted no wire to destroy for its 18
  changed cells; the router found and cleared 209 markers round them, and
  sign-off found no open net. A trial outside the router's session kept the
  wires, so why the count read 0 is not known.

## Releases

**Release 1.2** (tag `1.2`) is a metal-only revision of release 1.1. Its figures come from run `eco-05`, repeated by `eco-06` below: one
`make signoff` from a clean clone of commit 94a44ba rebuilt release 1.1
equal to its records and gave SIGNOFF PASS on `tohp` (29 passed) and on
`tohp-eco` (31 passed), with every own script passing on each, the strict
antenna deck included. `signoff run signoff/tohp_eco.toml --release` on the
same results, from a clean clone of commit dc4abc0, gave SIGNOFF PASS with
the release bars: 32 passed, among them lock, frozen, goals, faults and
record (every figure equal to `runs/signoff.csv`), and coverage and mutants
counted by the design's own bench alone (lines 97.4%, branches 94.3%,
mutants 27 of 30 and 18 of 20). `make eco-handoff` wrote release 1.2's 14
views from its final database (sha256 654e9120...) and sealed GDS, and each
read-back passed. The commits from 94a44ba to the tag add the targets
`eco-handoff`, `eco-fill-timing` and `eco-picture`, make `make handoff`
write both releases' views, add the typical corner to the fill timing, and
change documents and run records; none is an input of the build. The changes, the spare cells used and left and the
changed masks are in section 15 of the integration notes.

After the tag, commits 16da874 and 2c88d0f add to release 1.2's bench, not
to its design: the runs `reset_core_running` and `bist_running`, which give
the resets of `reset_core` and `bist` with the scheduler running and pass on
both releases, the own check `tests/release_runs.sh`, and the listed miss
`rx_half_core_reset`. Run `eco-06` (a clean `make signoff` of 16da874 and a
`--release` run on `eco-05`'s results) signed both releases off again with
release 1.2's database unchanged (sha256 654e9120...). The tag stays on
785e693.

**Release 1.1** (tag `1.1`). Its
figures come from `route-09`: the flow ran at commit 410626a, sign-off read
the empty pending list of 28ee3d8, and its figures were recorded in
57ac960. The chip is **signed off**: `make signoff` from a clean clone gave
SIGNOFF PASS, and every own script passed. `signoff run signoff/tohp.toml
--release` on the same results, at commit 57ac960, gave SIGNOFF PASS with
the release bars: 30 checks passed, among them record, which compared the
figures with `runs/signoff.csv`, and coverage and mutants counted by the
design's own bench alone (lines 97.4%, branches 94.2%, mutants 27 of 30 and
18 of 20); frozen, rebuilt, levels and faults do not apply.
`make handoff` wrote every view from `route-09`'s final database and GDS
(14 files), and each read-back passed. The integration notes
(`doc/integration.rst`) and the review table (`doc/design_review.rst`) carry
`route-09`'s figures. The commits from 57ac960 to the release change
documents, run records and comments only. After the release, commit 95eba5c
folds two copies of a pin move in the clock-tree script into one procedure;
a clean run to the tree with it writes a tree database identical to
`route-09`'s.

Release 1.0 (tag `1.0`) carried the figures of `route-06`, whose sign-off
ended in SIGNOFF FAIL on routing and DRC, crossings, grid and IR drop,
electrical and clock slew at the typical corner. It was not signed off, and
`signoff run --release` was not run for it.

## Use

The test command is `.ci/run`, which calls `make ci`. It runs the sign-off
checks lock, design, bench, coverage and mutants, the flow through placement
with the floorplan, scan and constraint checks (`make flow-check`), and
`signoff run --early` on the placed database.

| Target | Does |
|---|---|
| `make bench` | sign-off checks lock, design and bench |
| `make mutants` | sign-off mutant check |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make long-runs` | the bench runs kept out of CI (`lop_start`); `make signoff` runs them too |
| `make four-state` | the bench in Icarus from unknown states, control outputs judged for X |
| `make flow-place` | synthesis, floorplan and placement under `build/flow` |
| `make flow-check` | placement and the floorplan, scan and constraint checks |
| `make flow-final` | the flow through clock tree, routing (with the repair against the extraction in the router's session when timing misses) and the final database, netlist and SPEF |
| `make flow-eco` | the same repair run alone on a routed database (`runs/eco-01.rst`) |
| `make flow-gds` | the flow's GDS with seal ring and fill, `build/final/tohp.gds` |
| `make flow-picture` | the layout picture in `runs/` |
| `make scan-shift` | shift, capture and unload through all eight chains on the placed netlist |
| `make signoff` | release 1.1 from a clean checkout to GDS, its identity with release 1.1's records, release 1.2 built on it, and `signoff run` of every check in every mode and corner on each, with `tests/own_checks.sh` beside them (`RECORD=--record` renews `runs/signoff.csv`) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty and SPEF at each corner, netlists and an SDC for each mode, each read back once: release 1.1's in `build/handoff`, release 1.2's in `build/eco/handoff` |
| `make eco-handoff` | after `make signoff`: release 1.2's views alone |
| `make eco-fill-timing` | after `make signoff`: release 1.2 timed with its drawn fill extracted, beside sign-off's extraction, in `build/eco/fill_timing` |
| `make eco-signoff` | release 1.2 alone on a built base: patched sources, routing of the edits, GDS, layer comparison, own checks and `signoff/tohp_eco.toml` |
| `make eco-picture` | the picture of release 1.2's changes, `runs/release-1.2-changes.png` |
| `make eco-trial` | the routing trial of one spare input moved and back (`eco-02`) |
| `make mutant-proofs` | the equivalence proofs of the three surviving mutants |
| `make ci` | the checks that CI runs |

`tests/own_checks.sh` runs utilization (51 to 53%), spare coverage, signal
layers (no signal wire above Metal5 outside a pad), scan shift on the final
netlist, the four-state run, BIST on the final netlist, the standby power
ratio and the long runs. A failing script passes the run only with a row of
its key (no colon) in `signoff/pending`. The whole `make signoff` of both
releases took 1 hour 49 minutes at twelve threads in `eco-05`. For release
1.1 alone it took 1 hour 39 minutes in `route-09`: clean clone to global route in 15 minutes,
detailed routing with the antenna rounds and the repair round 35, final
report 5, seal ring and fill 2, and 42 minutes for the sign-off run with the
own scripts beside it. Earlier runs on the same machine kind took
up to three and a half hours, most of it in detailed routing.

Required tools, all installed on the build machine: the `signoff` command
(the project's sign-off, version 1.6d), OpenROAD-flow-scripts with the IHP
SG13G2 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout and
its Python module (`$PYTHON_EXE`), Icarus Verilog 13, Python 3 and GNU make.
`build/` is a link to a scratch folder outside the repository.
