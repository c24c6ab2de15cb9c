# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of the tohp chip
# -----------------------------------------------------------------------------

SIGNOFF ?= signoff
PYTHON  ?= python3
CONFIG  := signoff/tohp.toml

.PHONY: all vectors bench mutants mutant-proofs four-state long-runs ci signoff clean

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

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------

-include flow/flow.mk
-include flow/handoff/handoff.mk
-include eco/eco.mk
-include eco13/eco13.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Function checks of all three releases, release 1.3's reset runs on the
# three releases' RTL, the flow through placement with its floorplan and
# constraint checks, and the early sign-off run on the placed database
ci: eco-src eco13-src
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j 8 --out build/signoff/ci-eco
	$(SIGNOFF) run $(ECO13_CONFIG) --only lock,design,bench -j 8 --out build/signoff/ci-eco13
	bash tests/release_runs.sh build/eco/design.json build/eco13/release_runs build/eco13/design.json
	$(MAKE) --no-print-directory eco13-clear-edge
	$(MAKE) flow-check
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/ci-early

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The whole chip from a clean checkout to GDS, every sign-off check in every
# mode and corner, then the project's own scripts on the final chip: release
# 1.1 rebuilt from the frozen sources and held to its records, release 1.2
# built on it and held to its records (eco/eco.mk), and release 1.3 built on
# release 1.2 (eco13/eco13.mk). Each part runs even when one before it fails,
# so that the fill's density check does not hide the rest. The own scripts,
# mostly single-threaded simulation, and release 1.3's build run beside the
# sign-off runs of the two earlier releases, and release 1.3's sign-off runs
# after them, because three sign-off runs with their own scripts side by
# side ran out of the machine's 47 GB (run eco-08). RECORD=--record renews
# the figures of runs/signoff.csv.
RECORD       ?=
SIGNOFF_JOBS ?= 8

signoff: flow-final
	status=0; \
	flow/finish/finish.sh $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS) tohp || status=1; \
	bash tests/base_identity.sh $(FLOW_RESULTS)/6_final.odb $(FINAL_GDS) > build/base_identity.log 2>&1 || status=1; \
	bash tests/own_checks.sh $(FLOW_RESULTS) build/own_checks > build/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/tohp $(RECORD) > build/signoff_tohp.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco-gds > build/eco_build.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory eco13-gds > build/eco13_build.log 2>&1 & build13=$$!; \
	$(MAKE) --no-print-directory eco-checks RECORD=$(RECORD) > build/eco_signoff.log 2>&1 || status=1; \
	wait $$build13 || status=1; \
	wait $$base || status=1; \
	wait $$own || status=1; \
	$(MAKE) --no-print-directory eco13-checks RECORD=$(RECORD) > build/eco13_signoff.log 2>&1 || status=1; \
	cat build/base_identity.log build/signoff_tohp.log build/own_checks.log build/eco_build.log \
	    build/eco_signoff.log build/eco13_build.log build/eco13_signoff.log; \
	exit $$status

clean:
	rm -rf build/*
