# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of the tohp chip
# -----------------------------------------------------------------------------

SIGNOFF ?= signoff
PYTHON  ?= python3
CONFIG  := signoff/tohp.toml

.PHONY: all vectors bench mutants ci early signoff clean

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

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------

-include flow/flow.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/ci

clean:
	rm -rf build/*
