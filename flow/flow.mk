# -----------------------------------------------------------------------------
# flow.mk : OpenROAD-flow-scripts stages for tohp
# -----------------------------------------------------------------------------

FLOW_CONFIG = flow/config.mk
FLOW_WORK   = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tohp/base
FLOW_ORFS   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-route flow-eco flow-final flow-gds flow-check \
        flow-picture flow-clean scan-shift fill-timing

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

# Timing repair on the routed database against its extraction (flow/eco).
# Not part of flow-final or make signoff: the router, started on the routed
# database in a new session, rips up the routed nets (131,276 markers at 40%
# of its first pass on route-02's database, runs/eco-01.rst), so the stage
# does not end in useful time. When run, its result replaces 5_route.odb,
# from which the finish stage starts.
flow-eco: flow-route
	@if [ ! -f $(FLOW_RESULTS)/5_5_eco.odb ] || [ $(FLOW_RESULTS)/5_3_fillcell.odb -nt $(FLOW_RESULTS)/5_5_eco.odb ]; then \
	    rm -f $(FLOW_RESULTS)/5_5_eco.odb; \
	    $(FLOW_ORFS) run RUN_SCRIPT=flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
	        ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_5_eco.odb || exit 1; \
	    [ -f $(FLOW_RESULTS)/5_5_eco.odb ] || { echo "flow-eco: no 5_5_eco.odb written"; exit 1; }; \
	    cp $(FLOW_RESULTS)/5_5_eco.odb $(FLOW_RESULTS)/5_route.odb; \
	fi

# Routed database, final netlist, SPEF and the flow's GDS
flow-final: flow-route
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

# Setup and hold with the drawn fill extracted, beside sign-off's extraction,
# in every mode at the slow and fast corners. Run after make signoff, whose
# parasitics it reads; only the drawn clearance of 0.2 um is timed.
fill-timing:
	FILL_CLEARANCES=0.2 FILL_THREADS=4 flow/eco/fill_timing.sh $(FLOW_RESULTS) build/signoff/tohp/parasitics \
	    $(FINAL_GDS) build/fill_timing
