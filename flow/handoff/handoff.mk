# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of the final chip
# -----------------------------------------------------------------------------

HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_GDS     ?= $(FINAL_GDS)
HANDOFF_DIR     ?= build/handoff

.PHONY: handoff

# Views of the routed databases and the sealed GDS files that make signoff
# left, each read back once by its tool: release 1.1 in build/handoff,
# release 1.2 in build/eco/handoff (eco/eco.mk) and release 1.3 in
# build/eco13/handoff (eco13/eco13.mk). The target does not rebuild the chip.
handoff:
	flow/handoff/handoff.sh "$(HANDOFF_RESULTS)" "$(HANDOFF_GDS)" $(HANDOFF_DIR) $(HANDOFF_DIR).work
	$(MAKE) --no-print-directory eco-handoff
	$(MAKE) --no-print-directory eco13-handoff
