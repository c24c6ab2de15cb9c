# -----------------------------------------------------------------------------
# flow.mk : OpenROAD-flow-scripts stages for tohp
# -----------------------------------------------------------------------------

FLOW_CONFIG = flow/config.mk
FLOW_WORK   = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tohp/base
FLOW_ORFS   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-route flow-final flow-gds flow-check \
        flow-picture flow-clean scan-shift

flow-synth:
	$(FLOW_ORFS) synth

flow-floorplan:
	$(FLOW_ORFS) floorplan

flow-place:
	$(FLOW_ORFS) place

flow-cts:
	$(FLOW_ORFS) cts

flow-route:
	$(FLOW_ORFS) route

# Routed database, final netlist, SPEF and the flow's GDS
flow-final:
	$(FLOW_ORFS) finish

# Seal ring and fill on the flow's GDS
FINAL_GDS = build/final/tohp.gds

flow-gds: flow-final
	flow/finish/finish.sh $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS) tohp

# Floorplan, scan and constraint checks on the placed design, in every mode
flow-check: flow-place
	$(FLOW_ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	$(FLOW_ORFS) run RUN_SCRIPT=flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_func SIGNOFF_MODE=func
	$(FLOW_ORFS) run RUN_SCRIPT=flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_shift SIGNOFF_MODE=shift
	$(FLOW_ORFS) run RUN_SCRIPT=flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_bist SIGNOFF_MODE=bist

# Scan flush and capture through every chain of the placed netlist
scan-shift: flow-place
	tests/scan_shift.sh $(FLOW_RESULTS) $(FLOW_WORK)/scan_shift

# Layout picture of the routed chip
flow-picture: flow-final
	PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_BOXES=$(FLOW_WORK)/6_final.boxes \
	    openroad -exit -no_init flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_WORK)/6_final.boxes runs/tohp_final.png

flow-clean:
	rm -rf $(FLOW_WORK)
