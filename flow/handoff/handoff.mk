# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of the final chip
# -----------------------------------------------------------------------------

HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_GDS     ?= $(FINAL_GDS)
HANDOFF_DIR     ?= build/handoff

.PHONY: handoff

# Views of the routed database and the sealed GDS that make signoff left,
# each read back once by its tool. The target does not rebuild the chip.
handoff:
	flow/handoff/handoff.sh "$(HANDOFF_RESULTS)" "$(HANDOFF_GDS)" $(HANDOFF_DIR) $(HANDOFF_DIR).work
