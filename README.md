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

![Placed tohp chip: pads (yellow), SRAM macros (red), standard cells (blue), top-metal grid](runs/tohp_place.png)

The picture is the placed database of run `place-04` (see `runs/`).

## Status

The design is **not signed off**. The committed flow ends at placement with
scan chains stitched, and one clock tree trial (`cts-01`) was run outside it.
No routing, GDS or full sign-off run exists yet. The figures below come from
commit af2a2bd: the bench, coverage and mutant figures from `.ci/run` on a
clean checkout of it, the placement figures from run `place-04` of the same
flow. The run that made each one is named in `runs/README.rst`.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Line throughput, one byte per line clock without gaps (at least 38,880 bytes compared) | 142,509 bytes, 0 gaps | bench `workload` | met |
| Events: at least 256 completed, none over its slot | 387 events, 0 overruns | bench `workload` | met |
| First instruction of an event within 5 core cycles | RTL assertion holds in every bench run | bench, all runs | met |
| Core clock 120 MHz, slow corner, 5% OCV, setup within 5% of the period at placement | core_clk WNS +0.558 ns | `place-04` | met |
| Line clocks 77.76 MHz, port budgets against the forwarded clocks, at placement | rx_clk +4.178 ns, add_clk +4.192 ns, tx_clk +1.844 ns, drop_clk -0.039 ns (one endpoint) | `place-04` | within 5%, drop_clk open |
| Hold at the slow and fast corners | -4.75 ns after a stock clock tree trial | `cts-01` | open |
| Square core at 52% utilization | 1,653.12 x 1,651.86 um core, 50.7% at placement | `place-04` | open (tree and repair not in) |
| About 30,000 placed instances (`SCHED_ENTRIES` 64 to 128) | 29,630 standard cells at placement, `SCHED_ENTRIES` = 124 | `place-04` | met |
| Eight SRAM macros, 75 pads | 8 macros, 75 pads, die 2,383 x 2,760 um | `place-04` | met |
| Full scan, eight chains on functional pins | 7,780 flops in 8 chains, shift, capture and unload pass (`make scan-shift`) | `place-04` | met at placement |
| No unknown control output after reset (four-state) | `make four-state` passes (Icarus, 1,120 us of the workload) | af2a2bd | met |
| Static IR drop under 1.6% at full-load power | not measured | | open |
| Standby power under 15% of full load | not measured | | open |
| Spare groups near 1.5% of cell area, every cell within 200 um | not built | | open |
| Zero DRC, LVS and antenna errors on the final GDS | no GDS yet | | open |
| Sign-off checks lock, design, bench, coverage, mutants | all pass: lines 97.4%, branches 94.4%, mutants 27 of 30 and 15 of 20 | `.ci/run` | met |

Closed: the specification and review table (findings R1 to R17), the
reference model and its generated runs, the whole RTL at full size, the
self-checking testbench (12 runs), constraints for the modes `func`, `shift`
and `bist`, the flow through placement with its floorplan, pad ring, power
grid and stitched scan chains, and the project's scan shift and four-state
scripts.

Open: clock trees (the stock tree of `cts-01` left 2 ns of skew behind the
clock gates), routing, spares, fill, the GDS, the full sign-off run in every
mode and corner, the project's own scripts for standby power, spare coverage
and BIST on the final netlist, the drop_clk miss of `place-04`, and RTL
freeze. No full sign-off run has been made, so there is no `signoff/pending`
list yet. The level is flat, so flat timing needs no script of its own.

Known gaps in verification: the runs no longer reach loss of pointer after
eight invalid pointers, LOF (24 frames out of frame), framing lost to bad
A1/A2 bytes, or the 16-byte J1 trace end to end, because each needs more
simulated time than the bench budget allows. Eight mutants survive
(`build/signoff/ci/mutants/mutants.csv` after `make ci`), among them the LOF
persistence counter, the BIST wait count and a crossing reset stage. Two
others (a DMEM bank-1 load bit and the I/O load register enable) are caught
only when a host access happens to meet the load. The placer has not
followed the plan's grouping: the south corridor holds no cells (`place-03`, `place-04`).
The twelve bench runs take 32 s of processor time on a quiet machine and up
to 53 s on a loaded one, against the 40 s that the sign-off aims at.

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
| `make flow-picture` | the layout picture in `runs/` |
| `make four-state` | the bench in Icarus from unknown states, control outputs judged for X |
| `make scan-shift` | shift, capture and unload through all eight chains on the placed netlist |
| `make ci` | the checks that CI runs |

Required tools, all installed on the build machine: the `signoff` command
(the project's sign-off, version 1.6d), OpenROAD-flow-scripts with the IHP
SG13G2 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout's
Python module (`$PYTHON_EXE`), Python 3 and GNU make. `build/` is a link to a
scratch folder outside the repository.
