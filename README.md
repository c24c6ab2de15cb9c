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

The picture is the routed database of run `route-02` (see `runs/`).

## Status

The design is **not signed off**. The flow now runs from RTL to a finished
GDS: scan stitching, spare groups, a scripted clock structure, routing with
decap, antenna repair, seal ring and fill. `make signoff` rebuilds all of it
and runs the `signoff` command and the project's own scripts. No complete
sign-off run exists yet: the routing of run `route-02` ended too late in the
session for the whole run, so only the checks listed under "Sign-off run"
below ran on its layout.

**RTL freeze** is declared at commit aaa5336, which merged the standby clock
gates that the standby power script called for (R9, `runs/standby-01.rst`).
Later RTL changes need a reason from a report, a review or a failing test.
The layout of `route-02` is of commit 24deeb1, whose RTL is the one before
those gates, so the frozen RTL has been placed (`standby-01`) but not yet
routed.

The figures below name their run; `runs/README.rst` gives each run's commit.
The bench, coverage and mutant figures come from `.ci/run` on a clean clone of
commit aaa5336.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Line throughput, one byte per line clock without gaps (at least 38,880 bytes compared) | 142,509 bytes, 0 gaps | bench `workload` | met |
| Events: at least 256 completed, none over its slot | 387 events, 0 overruns | bench `workload` | met |
| First instruction of an event within 5 core cycles | RTL assertion holds in every bench run | bench, all runs | met |
| Core clock 120 MHz, setup at the slow corner with 5% OCV | -1.475 ns at sign-off (slow corner, func), 283 endpoints; -0.823 ns in the flow's own report | `route-02` | open |
| Hold at the slow and fast corners (R8) | sign-off -0.336 ns (func, slow) and -1.71 ns (shift, slow) on scan input paths, -0.002 ns (fast) at one macro pin | `route-02` | open |
| Line clocks 77.76 MHz, port budgets against the forwarded clocks | forwarded buses +0.94 ns setup (slow) and +0.12 ns hold (fast) at sign-off; port register skew passes in every mode | `route-02` | met |
| Square core at 52% utilization | 1,653.12 x 1,651.86 um core, die 2,383 x 2,760 um, 55.2% after routing (51.5% at placement) | `route-02` | open: 3.2 points over |
| About 30,000 placed instances | 35,447 standard cells after routing, 32,247 at placement (spares in), `SCHED_ENTRIES` = 124 | `route-02` | over by 18% after tree and repair |
| Eight SRAM macros, 75 pads | 8 macros, 75 pads | `route-02` | met |
| Full scan, eight chains on functional pins (R5) | 7,780 flops in 8 chains; shift, capture and unload pass on the final netlist (0 errors) | `route-02` | met |
| No unknown control output after reset (four-state) | `tests/four_state.sh` passes | aaa5336 | met |
| Memory BIST on the netlist, `add_clk` at a random phase and stopped (R2) | pass on the final netlist, `bist_done` at core cycle 5,160 | `route-02` | met |
| Standby power under 15% of full-load standard-cell power (R9) | 7.0% at placement of the frozen RTL; before the gates 35.2% at placement and 40.7% on the routed chip | `standby-01`, `route-02` | open: frozen RTL not yet measured with a clock tree |
| Static IR drop under 1.6% at full-load power | 0.89% in the flow's own analysis; sign-off's IR check did not finish on the final database in the session | `route-02` | open |
| Spare groups near 1.5% of cell area, every cell within 200 um | 47 groups, 1.4% of cell area; 13 cells beyond 200 um (worst 235 um) | `route-02` | open |
| Zero DRC, LVS and antenna errors on the final GDS | antenna check passes on the final database; fill leaves Metal2 at 34.0% against 35%; DRC and LVS did not finish in the session | `route-02` | open |
| Sign-off checks lock, design, bench, coverage, mutants | all pass: lines 97.4%, branches 94.2%, mutants 26 of 30 and 16 of 20 | `.ci/run` | met |

### Sign-off run

A whole `signoff run` did not fit in the session after routing, so the
checks ran in `--only` groups on the layout of `route-02` (commit 24deeb1).
Timing, power and simulation ran on the routed database saved before the
antenna round, the rest on the final database. `runs/signoff.csv` holds the
figures of those groups (`--record`), and `signoff/pending` lists every miss
with its figure.

| Check | Result | Database |
|---|---|---|
| parasitics, corners, sdc, constrained, exceptions | pass in all modes and corners | routed |
| slack | setup -1.475 ns (func, bist; 283 endpoints); hold -0.336 ns (func slow), -1.71 ns (shift), -0.002 ns (fast) | routed |
| clocks | pass but slew, 171 ps against 150 at 6 pins | routed |
| electrical | 106 slew, 38 capacitance, 1 fanout miss | routed |
| power | 75.5 mW | routed |
| gatesim, rtl | pass (24 and 6 items) | routed |
| placement, antenna, crossings, equiv, macros | pass | final |
| routing | 5 of 6 items pass; top layer fails on the 55 signal ports, which sit on the pads' TopMetal2 bond pads | final |
| grid | 242 supply pins of cells inserted after the tree on no net | final |
| size, structure | pass | routed |
| ir, drc, lvs | did not finish in the session | final |
| lock, design, bench, coverage, mutants | pass (`.ci/run`, commit aaa5336) | |
| Own: scan shift, BIST on the netlist, utilization | pass | final |
| Own: spare coverage | 13 cells beyond 200 um | final |
| Own: standby power | 40.7% (RTL before the gates) | final |

Closed: the specification and review table (R1 to R17), the reference model
and its generated runs, the whole RTL at full size with the standby clock
gates, the self-checking testbench (12 runs), constraints for the modes
`func`, `shift` and `bist` and the flow's own mode, the flow from RTL to the
finished GDS, `make signoff`, and the project's scripts for utilization, spare
coverage, scan shift, four-state simulation, BIST on the netlist and standby
power.

Open: a complete `make signoff` run, on a layout of the frozen RTL; the
standby ratio with the clock tree built; every miss in `signoff/pending`.
The level is flat, so flat timing needs no script of its own.

Known gaps in verification: the runs no longer reach loss of pointer after
eight invalid pointers, LOF (24 frames out of frame), framing lost to bad
A1/A2 bytes, or the 16-byte J1 trace end to end, because each needs more
simulated time than the bench budget allows. Eight mutants survive (listed by
`make ci` in `build/signoff/ci/mutants/mutants.csv`), among them a clock gate's
test enable, the LOF persistence counter, the BIST wait count and a crossing
reset stage. The placer has not followed the plan's grouping: the south
corridor holds no cells. The twelve bench runs take 48 to 53 s of processor
time against the 40 s that the sign-off aims at. The standby script's
workload run takes about 25 minutes in Icarus at placement and over 30 with a
clock tree.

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
| `make flow-final` | the flow through clock tree, routing and the final database, netlist and SPEF |
| `make flow-gds` | the flow's GDS with seal ring and fill, `build/final/tohp.gds` |
| `make flow-picture` | the layout picture in `runs/` |
| `make four-state` | the bench in Icarus from unknown states, control outputs judged for X |
| `make scan-shift` | shift, capture and unload through all eight chains on the placed netlist |
| `make signoff` | the chip from a clean checkout to GDS, `signoff run` of every check in every mode and corner, then `tests/own_checks.sh` (`RECORD=--record` renews `runs/signoff.csv`) |
| `make ci` | the checks that CI runs |

`tests/own_checks.sh` runs utilization, spare coverage, scan shift on the
final netlist, the four-state run, BIST on the final netlist and the standby
power ratio. A failing script passes the run only with a row of its key
(no colon) in `signoff/pending`. The whole `make signoff` takes several hours:
routing about 100 minutes at twelve threads, the standby script about 35
minutes.

Required tools, all installed on the build machine: the `signoff` command
(the project's sign-off, version 1.6d), OpenROAD-flow-scripts with the IHP
SG13G2 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout's
Python module (`$PYTHON_EXE`), Icarus Verilog 13, Python 3 and GNU make. `build/` is a link to a
scratch folder outside the repository.
