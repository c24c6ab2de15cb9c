# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of the tohp chip
# -----------------------------------------------------------------------------

SIGNOFF ?= signoff
PYTHON  ?= python3
CONFIG  := signoff/tohp.toml

.PHONY: all vectors bench mutants mutant-proofs four-state long-runs clear-edge listed-misses top-metal-cases ci signoff clean

all: bench

# -----------------------------------------------------------------------------
# Verification
# -----------------------------------------------------------------------------

vectors:
	$(PYTHON) model/generate.py tests/cases

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

four-state:
	bash tests/four_state.sh

# Module-level equivalence of the mutants that survive the bench
mutant-proofs:
	bash tests/mutant_proofs.sh build/mutant_proofs

# Bench runs too long for continuous integration; make signoff runs them
long-runs:
	bash tests/long_runs.sh build/long_runs

# No receive frame pulse from a receive reset's clearing edge: the twelve
# counted runs with tests/rx_clear_edge_monitor.sv bound into the core, then
# again with a fault whose pulse register follows the pad reset alone, on
# which the monitor must fail. The bench alone passes that fault, since the
# extra pulse moves the scheduler's frame but no output.
clear-edge:
	bash tests/rx_clear_edge.sh build/clear_edge
	if bash tests/rx_clear_edge.sh build/clear_edge_fault tests/faults/rx_pulse_on_pad_reset.patch \
	    > build/clear_edge_fault.log 2>&1; then \
	    echo "CLEAR-EDGE FAIL: the monitor passed tests/faults/rx_pulse_on_pad_reset.patch"; exit 1; \
	fi
	awk '$$1 == "reset_rx" && $$5 > 0 { found = 1 } END { exit !found }' build/clear_edge_fault/summary.txt || \
	    { echo "CLEAR-EDGE FAIL: the monitor did not fail the fault's reset_rx"; exit 1; }
	grep '^reset_rx ' build/clear_edge_fault/summary.txt
	echo "CLEAR-EDGE PASS: the monitor fails on the fault"

# The top metal space check (kit rule TM2.bR, tests/top_metal_space.sh) on
# drawn rail pairs and on broken inputs and tools
top-metal-cases:
	bash tests/top_metal_space_cases.sh build/top_metal_cases

# Runs listed as misses in the README; the target fails while they do
listed-misses:
	bash tests/listed_misses.sh build/listed_misses

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------

-include flow/flow.mk
-include flow/handoff/handoff.mk
-include flow/releases/releases.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Function checks with the faults, the clearing-edge monitor, the top metal
# space check on its drawn cases, the flow through placement with its
# floorplan and constraint checks, and the early sign-off run on the placed
# database
ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants,faults -j 8 --out build/signoff/ci
	$(MAKE) --no-print-directory clear-edge
	$(MAKE) --no-print-directory top-metal-cases
	$(MAKE) flow-check
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/ci-early

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The chip from a clean checkout to GDS, every sign-off check in every mode
# and corner, the project's own scripts on the final chip beside it, and
# those that read sign-off's extraction and power figures after it.
# RECORD=--record renews the figures of runs/signoff.csv.
RECORD       ?=
SIGNOFF_JOBS ?= 8

signoff: flow-final
	status=0; \
	flow/finish/finish.sh $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS) tohp || status=1; \
	bash tests/own_checks.sh $(FLOW_RESULTS) build/own_checks > build/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/tohp $(RECORD) > build/signoff_tohp.log 2>&1 || status=1; \
	wait $$own || status=1; \
	bash tests/own_checks.sh $(FLOW_RESULTS) build/own_checks_signoff $(FINAL_GDS) signoff > build/own_checks_signoff.log 2>&1 \
	    || status=1; \
	cat build/signoff_tohp.log build/own_checks.log build/own_checks_signoff.log; \
	exit $$status

clean:
	rm -rf build/*
