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
are in `doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.

![Routed tohp chip: pads (yellow), SRAM macros (red), standard cells (blue), top-metal grid](runs/tohp_final.png)

The picture is the routed database of run `route-03` (see `runs/`).

## Status

The design is **not signed off**. Run `route-03` took the frozen RTL from a
clean build folder through the whole flow to a finished GDS, and one
`signoff run` then ran every check in the modes `func`, `shift` and `bist`
at three corners, with the project's own scripts beside it: the recipe of
`make signoff`. Its misses stand in `signoff/pending`, each with its figure;
`runs/signoff.csv` holds the run's recorded figures. The largest open item
is setup at the slow corner, from weak drivers on long nets. On the
database of `route-02` a repair against the extracted loads reached
+0.065 ns by its own figure, before routing, but routing its changes has
not yet succeeded (`runs/eco-01.rst`).

**RTL freeze** is declared at commit aaa5336, which merged the standby clock
gates that the standby power script called for (R9, `runs/standby-01.rst`).
Later RTL changes need a reason from a report, a review or a failing test.
The RTL has not changed since.

The figures below name their run; `runs/README.rst` gives each run's commit.
`route-03` ran the frozen RTL with the scripts of commit 6783965. The bench,
coverage and mutant figures come from the sign-off run of `route-03`. The
power and standby figures and the IR drop at sign-off are estimates, because
they rest on power at the typical corner alone, from activity without cell
delays, and on the SRAMs' scalar power entries.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Line throughput, one byte per line clock without gaps (at least 38,880 bytes compared) | 142,509 bytes, 0 gaps | bench `workload` | met |
| Events: at least 256 completed, none over its slot | 387 events, 0 overruns | bench `workload` | met |
| First instruction of an event within 5 core cycles | RTL assertion holds in every bench run | bench, all runs | met |
| Core clock 120 MHz, setup at the slow corner with 5% OCV | -2.260 ns at sign-off (slow corner, func and bist), 404 endpoints; -1.47 ns in the flow's own report | `route-03` | open |
| Hold at the slow and fast corners (R8) | func and bist pass at every corner; shift -1.596 ns (slow) and -0.743 ns (fast) on the scan inputs of the core chains | `route-03` | open |
| Line clocks 77.76 MHz, port budgets against the forwarded clocks | port budgets (sdc) and port register skew (clocks) pass in every mode | `route-03` | met |
| Square core at 52% utilization | 1,653.12 x 1,651.86 um core, die 2,383 x 2,760 um, 55.4% after routing (51.6% at placement) | `route-03` | open: 3.4 points over |
| About 30,000 placed instances | 35,863 standard cells after routing, 32,396 at placement (spares in), `SCHED_ENTRIES` = 124 | `route-03` | over by 20% after tree and repair |
| Eight SRAM macros, 75 pads | 8 macros, 75 pads | `route-03` | met |
| Full scan, eight chains on functional pins (R5) | 7,787 flops in 8 chains; shift, capture and unload pass on the final netlist (0 errors) | `route-03` | met |
| No unknown control output after reset (four-state) | `tests/four_state.sh` passes | `route-03` | met |
| Memory BIST on the netlist, `add_clk` at a random phase and stopped (R2) | pass on the final netlist, `bist_done` at core cycle 5,160 | `route-03` | met |
| Standby power under 15% of full-load standard-cell power (R9) | 10.1% on the routed chip (3.428 against 33.818 mW) | `route-03` | met |
| Static IR drop under 1.6% at full-load power | 0.41% on VDD and 0.31% on VSS at sign-off; 0.80% in the flow's own analysis | `route-03` | met |
| Spare groups near 1.5% of cell area, every cell within 200 um | 49 groups, 1.47% of cell area, farthest cell 169.2 um | `route-03` | met |
| Zero DRC, LVS and antenna errors on the final GDS | DRC: 6 markers of the density rule MFil.h (Metal2 to Metal4 under 25% in 800 um windows over the core), nothing else; LVS finds one short, the router's one Metal5 short of `net9412` to VSS; antenna passes; fill meets every density limit (Metal2 36.6%) | `route-03` | open |
| Sign-off checks lock, design, bench, coverage, mutants | all pass: lines 97.4%, branches 94.2%, mutants 26 of 30 and 16 of 20 | `route-03` | met |

### Sign-off run

One `signoff run signoff/tohp.toml -j 8 --record` on the layout of
`route-03`, every check in every mode and corner:

| Check | Result |
|---|---|
| lock, design, bench, coverage, mutants, size, structure, placement, antenna, crossings, equiv, macros, power (68.6 mW), gatesim, rtl, parasitics, corners, sdc, constrained, exceptions, goals | pass |
| grid, ir | pass (IR drop 0.41% on VDD, 0.31% on VSS); each failed only on a `signoff/pending` row of `route-02` that no longer fails, since removed |
| slack | setup -2.260 ns (func, bist; 404 endpoints); hold in shift -1.596 ns (slow), -1.055 ns (typical), -0.743 ns (fast); hold in func and bist passes |
| electrical | 118 slew and 46 capacitance misses (slow), the `core_clk` pad output with fanout 10 |
| clocks | all but the slew at typical, 198 ps against 150 at 7 pins |
| routing | one Metal5 short of `net9412` to VSS; top layer fails on the 55 signal ports, which sit on the pads' TopMetal2 bond pads |
| lvs | the same short |
| drc | 6 density markers (MFil.h, Metal2 to Metal4, 800 um windows over the core); front end, back end, wells and the extra rules find nothing else; the kit's 961 Pad.fR markers where its bond pads meet its I/O cells are not counted |
| Own: utilization, spare coverage, scan shift, four-state, BIST on the netlist, standby power | pass |

Closed: the specification and review table (R1 to R17), the reference model
and its generated runs, the whole RTL at full size with the standby clock
gates, the self-checking testbench (12 runs), constraints for the modes
`func`, `shift` and `bist` and the flow's own mode, the flow from RTL to the
finished GDS, `make signoff` and one whole run of it on the frozen RTL, and
the project's scripts for utilization, spare coverage, scan shift,
four-state simulation, BIST on the netlist and standby power.

Open: every row of `signoff/pending`: setup, hold in shift, the electrical
misses, clock slew, the Metal5 short, the fill density in 800 um windows
over the core, and the top-layer item (a limit that counts the pad ports). Two fixes are written but have not been through a
routed, signed-off run: the AND gate and four delay cells in front of each
core and transmit chain's first flop (commit 48e9b8e, part of `make
signoff`), and the repair against the extraction inside the router's session
(`flow/eco/eco.tcl`, off until tried: `TOHP_ROUTE_ECO=1`). The level is flat,
so flat timing needs no script of its own.

Known gaps in verification: the runs no longer reach loss of pointer after
eight invalid pointers, LOF (24 frames out of frame), framing lost to bad
A1/A2 bytes, or the 16-byte J1 trace end to end, because each needs more
simulated time than the bench budget allows. Eight mutants survive (listed by
`make ci` in `build/signoff/ci/mutants/mutants.csv`), among them a clock gate's
test enable, the LOF persistence counter, the BIST wait count and a crossing
reset stage. The placer has not followed the plan's grouping: the south
corridor holds no cells. The twelve bench runs take 48 to 54 s of processor
time against the 40 s that the sign-off aims at. The standby script's
simulation takes about 25 minutes in Icarus at placement and 31 minutes on
the routed chip.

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
| `make flow-place` | synthesis, floorplan and placement under `build/flow` |
| `make flow-check` | placement and the floorplan, scan and constraint checks |
| `make flow-final` | the flow through clock tree, routing (with the repair against the extraction inside the router's session) and the final database, netlist and SPEF |
| `make flow-eco` | the same repair run alone on the routed database; does not end in useful time (`runs/eco-01.rst`) |
| `make flow-gds` | the flow's GDS with seal ring and fill, `build/final/tohp.gds` |
| `make flow-picture` | the layout picture in `runs/` |
| `make four-state` | the bench in Icarus from unknown states, control outputs judged for X |
| `make scan-shift` | shift, capture and unload through all eight chains on the placed netlist |
| `make signoff` | the chip from a clean checkout to GDS, `signoff run` of every check in every mode and corner, with `tests/own_checks.sh` beside it (`RECORD=--record` renews `runs/signoff.csv`) |
| `make ci` | the checks that CI runs |

`tests/own_checks.sh` runs utilization, spare coverage, scan shift on the
final netlist, the four-state run, BIST on the final netlist and the standby
power ratio. A failing script passes the run only with a row of its key
(no colon) in `signoff/pending`. The whole `make signoff` takes about four
and a half hours at twelve threads (`route-03`): 25 minutes to global
routing, 116 for detailed routing and the antenna round, 15 for the final
report and GDS, 6 for seal ring and fill, and about 90 for the sign-off
run, with the own scripts beside it.

Required tools, all installed on the build machine: the `signoff` command
(the project's sign-off, version 1.6d), OpenROAD-flow-scripts with the IHP
SG13G2 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout's
Python module (`$PYTHON_EXE`), Icarus Verilog 13, Python 3 and GNU make. `build/` is a link to a
scratch folder outside the repository.
