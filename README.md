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

The picture is the routed database of run `route-06` (see `runs/`).

## Status

The design is **not signed off**. Run `route-06` took commit e7bdd0b from a
clean clone through the whole flow to a sealed and filled GDS (the route
stage was run twice more from its global route after fixes to its repair
hook, 1f0d0f4 and 384576d, and the clone stood at e52c7b3 for sign-off; no
commit in between changed an input of the earlier stages), and one
`signoff run` then ran every check in the modes `func`, `shift` and `bist`
at three corners, with the project's own scripts beside it: the recipe of
`make signoff`. Setup and hold now pass in every mode and corner (setup
+0.597 ns at the slow corner, where `route-03` missed by 2.260 ns), LVS
passes, the fill meets the density rule in every window, and every own
script passes, utilization at 52.2%. Sign-off's verdict was SIGNOFF FAIL, on
these items:

- routing and DRC: the router's patches were lost, because the repair hook
  in the router's session extracted the database before the route stage
  wrote it; the GDS has 39,420 minimum-area markers (M2.d, M3.d, M4.d) and
  10 Metal2 width and spacing markers;
- crossings: the LOP change of e7bdd0b drives the LOP levels through gates
  from several `rx_clk` registers into the core's synchronizers;
- grid and IR drop: the 24 delay cells in front of the core chains' scan
  inputs have their supply pins on no net (the flow held them before it
  connected supplies), so the grid check fails and the IR drop analysis
  cannot run;
- electrical: two outputs over 300 fF;
- clock slew at the typical corner: one clock pin at 153 ps against 150.

The last two were listed in `signoff/pending` before the run; the others
were found by it and are listed since, each with its cause. `runs/route-06.rst`
records the run, and `runs/signoff.csv` its recorded figures.

After release 1.0, one commit fixes three of these causes, none yet through a
routed run: each LOP level leaves `rx_pointer` from a register on the
receive stage clock (bench, long runs, coverage and mutants pass, and
sign-off's crossings check on the synthesized netlist finds no unlisted
crossing in `func` or `bist`); the scan-input delay cells are held only once
`global_connect` has tied their supplies (all 48 pins connected on a trial
tree database); and the repair hook reads slack on a written copy of the
routed database in a process of its own, so that the router's patches stay
(tried on `route-06`'s database after detailed routing: +0.585 ns, no
repair). The bench, coverage, mutants, the placement checks and the early
sign-off run pass on it in a checkout of its own.

Closed since `route-03`: setup at the slow corner (-2.260 to +0.597 ns),
hold in `shift` (-1.596 to +0.053 ns), the Metal5 short, the fill density in
800 um windows, the square core at 52% utilization inside the die-area goal,
the `core_clk` pad's fanout, and the electrical and clock-slew misses down to
two pins and one pin. The correlation record (`runs/corr-01.rst`) and the
hand-off views (`make handoff`) are done.

**RTL.** The RTL was frozen at commit aaa5336. One change followed, at
commit e7bdd0b: an enabled channel that no AU-4 leaves unused now shows LOP
from its configuration until its pointer is first evaluated, as the
specification's section on pointer interpretation states. The long run
`lop_start` failed on the frozen RTL and passes since.

The figures below name their run; `runs/README.rst` gives each run's commit.
`route-06` ran the RTL of e7bdd0b with the flow scripts of 384576d, and its
sign-off at e52c7b3. Its
bench, coverage and mutant figures come from its sign-off run. The power
and standby figures are estimates, because they rest on power at the
typical corner alone, from activity without cell delays, and on the SRAMs'
scalar power entries.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Line throughput, one byte per line clock without gaps (at least 38,880 bytes compared) | 142,509 bytes, 0 gaps | bench `workload` | met |
| Events: at least 256 completed, none over its slot | 387 events, 0 overruns | bench `workload` | met |
| First instruction of an event within 5 core cycles | RTL assertion holds in every bench run | bench, all runs | met |
| Core clock 120 MHz, setup at the slow corner with 5% OCV | +0.597 ns at sign-off in `func` and `bist` (`shift` +1.706 ns) | `route-06` | met |
| Hold at the slow and fast corners (R8) | every mode and corner passes: +0.053 ns slow, +0.004 ns fast (fast SRAM view at -55 C) | `route-06` | met |
| Line clocks 77.76 MHz, port budgets against the forwarded clocks | port budgets (sdc) and port register skew (clocks) pass in every mode | `route-06` | met |
| Square core at 52% utilization | 1,706.88 x 1,708.56 um core, die 2,437 x 2,760 um (6,726,120 um2, goal at most 6,730,000), 52.2% after routing | `route-06` | met |
| About 30,000 placed instances | 37,435 standard cells after routing, 34,005 at placement (spares in), `SCHED_ENTRIES` = 124 | `route-06` | over by 25% after tree and repair |
| Eight SRAM macros, 75 pads | 8 macros, 75 pads | `route-06` | met |
| Full scan, eight chains on functional pins (R5) | 7,787 flops in 8 chains of 837 to 1,378; shift, capture and unload pass on the final netlist (3,757 flush and 4,969 captured bits, 0 errors) | `route-06` | met |
| No unknown control output after reset (four-state) | `tests/four_state.sh` passes | `route-06` | met |
| Memory BIST on the netlist, `add_clk` at a random phase and stopped (R2) | pass on the final netlist, all eight macros, `bist_done` at core cycle 5,160 (limit 5,189), `bist_fail` low | `route-06` | met |
| Standby power under 15% of full-load standard-cell power (R9) | 10.7% on the routed chip (estimate) | `route-06` | met |
| Static IR drop under 1.6% at full-load power | sign-off's analysis did not run: 24 cells with unconnected supply pins | `route-06` | open |
| Spare groups near 1.5% of cell area, every cell within 200 um | 49 groups, 1.45% of cell area, farthest cell 173.5 um | `route-06` | met |
| Zero DRC, LVS and antenna errors on the final GDS | DRC: 39,420 minimum-area markers (M2.d, M3.d, M4.d) where the router's patches were lost, and 10 Metal2 width and spacing markers; the fill density rule passes in every window; LVS and antenna pass | `route-06` | open |
| Sign-off checks lock, design, bench, coverage, mutants | all pass: lines 97.4%, branches 94.2%, mutants 28 of 30 and 19 of 20 | `route-06` | met |

### Final chip

The final GDS of `route-06` (sign-off at commit e52c7b3), from its sign-off run and own
scripts. Slack at each mode and corner:

| Mode | Corner | Setup WNS | Hold WNS |
|---|---|---|---|
| func | slow_1p08V_125C | +0.597 ns | +0.053 ns |
| func | typ_1p20V_25C | +3.218 ns | +0.033 ns |
| func | fast_1p32V_m40C | +4.369 ns | +0.004 ns |
| shift | slow_1p08V_125C | +1.706 ns | +0.053 ns |
| shift | typ_1p20V_25C | +4.346 ns | +0.033 ns |
| shift | fast_1p32V_m40C | +5.695 ns | +0.004 ns |
| bist | slow_1p08V_125C | +0.597 ns | +0.053 ns |
| bist | typ_1p20V_25C | +3.218 ns | +0.033 ns |
| bist | fast_1p32V_m40C | +4.369 ns | +0.004 ns |

The other results of the same run:

| Item | Result |
|---|---|
| Power at full load | 65.6 mW (sign-off, typical corner, workload activity; estimate) |
| Standby power | 10.7% of full-load standard-cell power (`tests/standby_power.sh`; estimate) |
| IR drop per rail | not measured: sign-off's analysis stops on the 24 cells with unconnected supply pins |
| DRC | 31,389 M2.d, 5,862 M3.d and 2,169 M4.d (minimum area), 5 M2.a and 5 M2.b; density, front end and wells pass; the kit's 961 Pad.fR markers where its bond pads meet its I/O cells are not counted |
| LVS | pass (26 of 26 items) |
| Antenna | pass; the pads' inputs have no antenna data in the LEF and are not checked |
| Routing | fails: 9,593 minimum-area markers on Metal2 to Metal4, 4 Metal2 spacing and 1 Metal2 not-same-net marker (sign-off's router check); the flow's router ended with none |
| Core, die | 1,706.88 x 1,708.56 um, 2,437 x 2,760 um with seal ring |
| Utilization | 52.2% (`tests/utilization.tcl`, bounds 51 to 53%) |
| Standard cells | 37,435 (818,316 um2), decap and fill excluded |
| BIST on the final netlist | all eight macros pass, `bist_done` at core cycle 5,160, `bist_fail` low, `add_clk` at a random phase and stopped |

### Sign-off run

One `signoff run signoff/tohp.toml -j 8 --record` on the layout of
`route-06`, every check in every mode and corner:

| Check | Result |
|---|---|
| design, size, structure, placement, antenna, bench, equiv, parasitics, corners, slack, exceptions, constrained, sdc, coverage, power, lvs, macros, gatesim, rtl, mutants, goals | pass |
| slack | setup +0.597 ns (slow, `func` and `bist`), hold +0.004 ns (fast); every mode and corner passes |
| electrical | open: 2 outputs over 300 fF at the slow and typical corners |
| clocks | open: slew at typical 153.07 ps against 150 at one pin |
| crossings | fail: 56 unlisted crossings into the defect synchronizers in `func` and `bist`, and the `u_rx_pointer.lop` entry matches no register |
| grid | fail: 48 supply pins of the 24 scan-input delay cells on no net |
| ir | error: the same cells' current cannot be counted |
| routing | fail: 9,593 minimum-area markers (Metal2 to Metal4), 4 Metal2 spacing, 1 Metal2 not-same-net |
| drc | fail: 39,420 minimum-area markers and 10 Metal2 width and spacing markers; density passes |
| lock | not applicable in the clone, which has no locked copy beside it; it passes in the working checkout (`make bench`) |
| Own: utilization, spare coverage, signal layers, scan shift, four-state, BIST on the netlist, standby power, long runs | pass |

### Flow figures beside sign-off

On the slow corner in `func`, the flow's own final figure on sign-off's
extraction (`flow/finish/final_timing.tcl`) equals sign-off's: +0.597 ns.
The stock final report, which reads one SPEF for both corners, gave
+0.79 ns. At global route the flow read -0.561 ns after its repair, with the
wire RC fitted on `route-03` (`runs/corr-01.rst`): about 1.2 ns pessimistic
on the worst path, whose clock and data nets routed shorter than the fit
assumes (`runs/route-06.rst`). The repair in the router's session found
setup and hold met and did not run.

### Area by class

`tests/area_classes.tcl` splits the standard-cell area of `route-06` by
class. The tree is most of the growth after placement; scan, repair and
spare cells were in place before it.

| Class (um2) | Placement | Final |
|---|---|---|
| logic from synthesis | 149,472 | 149,938 |
| flops and latches | 494,582 | 494,587 |
| clock tree buffers and gates | 463 | 81,479 |
| hold buffers | 0 | 8,165 |
| repair buffers | 63,001 | 64,435 |
| spare cells | 11,736 | 11,736 |
| tie cells | 6,038 | 6,038 |
| antenna diodes | 0 | 1,437 |
| scan cells of the flow | 0 | 501 |
| total | 725,292 | 818,316 |

## Verification

The twelve bench runs pass on the RTL, and sign-off's gate-level simulation
passes the same twelve runs on the synthesized netlist and on the final
netlist of `route-06`, each from four initial states (24 of 24 items). The extra bench run `frame_loss` reaches
framing lost to bad A1/A2 bytes, OOF, LOF and its clearing, LOP after eight
invalid pointers and the 16-byte J1 trace read back end to end, and passes;
it is too long for the bench's budget, so it counts for coverage and
mutants as an extra bench (which a release run does not count). The long
run `lop_start` (LOP of an enabled channel before its first pointer
evaluation) failed on the frozen RTL, passes since e7bdd0b, and runs in
`make signoff` (`tests/long_runs.sh`).

Mutants: 28 of 30 over all modules and 19 of 20 in control logic are killed in
`route-06`'s sign-off run (27 of 30 and 18 of 20 by the bench alone, without
the extra bench, which is what a release counts). The runs `faults`
(a core reset while `add_clk` is stopped) and `reset_tx` (the copy after a
transmit reset) were extended to kill two survivors. Three survivors remain,
each shown to change no output by a module-level equivalence proof
(SymbiYosys, PDR, run outside the repository; sign-off's own proof does not
finish on the whole chip):

| Mutant | Change | Why no test reaches it |
|---|---|---|
| 5 | test enable of the BIST engine's clock gate stuck at 1 | the engine's registers are then clocked outside a BIST run, where they only reload their own values or capture registers that nothing reads; only power changes |
| 17 | `u_tx_pointer.stream_index` not reset | the old value lasts until the first clock edge after a transmit reset and changes one frame-start flag, which feeds B1 over bytes that are all zero while the line is off |
| 90 | bit 2 of the BIST wait count inverted in a read phase | the count is not read in that state and is cleared on entry to the drain state, so the BIST length and `bist_done` do not change |

Weaknesses known and left open:

- Overhead that events write between a transmit reset and the first toggle
  edge after it is lost one frame later, because the core's write half
  changes at that edge without a copy. The specification does not say what
  that edge does to the copy, and the model assumes that the last write
  wins. The bench routines rewrite every word each frame, which hides it;
  `reset_tx` checks only that add frame 8 carries one sequence number.
- The new check in `faults` holds only while the add end has answered
  exactly one transfer since its last reset, which the run's order gives.
- The bench runs take about 50 s of processor time against the 40 s that
  sign-off asks for; `frame_loss` alone takes about 32 s.
- The own fill keeps 0.2 um from signal wires on Metal3 to Metal5, and
  sign-off's extraction does not see the fill, so its coupling is not in
  the timing.
- The placement is one block of cells over most of the core (the layout
  picture); the unit placement of the specification's floorplan section is
  not enforced by regions or guides.
- The global-route estimate is about 1.2 ns pessimistic on the worst path
  of this floorplan, so placement-stage repair overworks; the wire factor
  should be fitted again on `route-06`.

## Release 1.0

Release 1.0 is the commit that adds this section (tag `1.0`). Its figures
come from `route-06`, whose sign-off ran at commit e52c7b3; the commits
since then change only documents, run records and `signoff/pending`. The
chip is **not signed off**: sign-off's verdict on `route-06` was SIGNOFF
FAIL, and the misses in `signoff/pending` remain (routing and DRC,
crossings, grid and IR drop, electrical, clock slew at the typical corner).
With those rows listed, the same results would read SIGNOFF OPEN; that was
not run again. `signoff run --release` was not run, because items are
pending. `make handoff` wrote every view from `route-06`'s final database and
GDS (14 files), and each read-back passed. The integration notes
(`doc/integration.rst`) and the review table (`doc/design_review.rst`) carry
`route-06`'s figures.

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
| `make signoff` | the chip from a clean checkout to GDS, `signoff run` of every check in every mode and corner, with `tests/own_checks.sh` beside it (`RECORD=--record` renews `runs/signoff.csv`) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty and SPEF at each corner, netlists and an SDC for each mode in `build/handoff`, each read back once |
| `make ci` | the checks that CI runs |

`tests/own_checks.sh` runs utilization (51 to 53%), spare coverage, signal
layers (no signal wire above Metal5 outside a pad), scan shift on the final
netlist, the four-state run, BIST on the final netlist, the standby power
ratio and the long runs. A failing script passes the run only with a row of
its key (no colon) in `signoff/pending`. The whole `make signoff` took about three and a half hours at twelve threads in `route-06`
(clean clone to global route in 33 minutes, detailed routing with the
antenna rounds 69, final report 8, seal ring and fill 4, and about 95 minutes for the
sign-off run with the own scripts beside it).

Required tools, all installed on the build machine: the `signoff` command
(the project's sign-off, version 1.6d), OpenROAD-flow-scripts with the IHP
SG13G2 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout and
its Python module (`$PYTHON_EXE`), Icarus Verilog 13, Python 3 and GNU make.
`build/` is a link to a scratch folder outside the repository.
