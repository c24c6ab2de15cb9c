# -----------------------------------------------------------------------------
# eco.mk : release 1.2 metal-only revision targets
# -----------------------------------------------------------------------------

ECO_SRC     = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_EDITS   = eco/function.edits eco/hold.edits eco/antenna.edits
ECO_WORK    = build/eco/flow
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/tohp/eco
ECO_GDS     = build/eco/final/tohp.gds
ECO_CONFIG  = signoff/tohp_eco.toml
ECO_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco

# The router's result depends on its thread count, so it is pinned.
ECO_THREADS = 4

.PHONY: eco-src eco-synth eco-route eco-final eco-gds eco-checks eco-signoff eco-trial eco-handoff eco-fill-timing eco-picture

# -----------------------------------------------------------------------------
# Patched sources and their synthesis
# -----------------------------------------------------------------------------

# Patched copy of the sources that the revision changes. It is made anew on
# every call, because patches apply to the committed files only.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests doc design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) model/generate.py reset_tx reset_core bist reset_core_running bist_running \
	    rx_half_core_reset
	$(PYTHON) eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) build/eco/design.json

# The patched RTL synthesised as the base was, for the equivalence checks
eco-synth: eco-src
	$(ECO_ORFS) VERILOG_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" synth

# -----------------------------------------------------------------------------
# Metal-only change on the frozen database
# -----------------------------------------------------------------------------

# The edits are routed on release 1.1's final database with every other
# net's wiring held. The stage runs again only when the content of its
# inputs changes.
eco-route: flow-final
	@mkdir -p $(ECO_RESULTS)
	@stamp=$$(cat $(ECO_EDITS) flow/eco/route_changed.py | sha1sum | cut -c1-40)-$$(sha1sum < $(FLOW_RESULTS)/6_final.odb | cut -c1-40); \
	if [ -f $(ECO_RESULTS)/6_1_fill.odb ] && [ "$$(cat $(ECO_RESULTS)/eco_route.stamp 2>/dev/null)" = "$$stamp" ]; then \
	    echo "eco-route: inputs unchanged, $(ECO_RESULTS)/6_1_fill.odb kept"; \
	else \
	    rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_route.stamp; \
	    ECO_THREADS=$(ECO_THREADS) openroad -python -no_splash -exit flow/eco/route_changed.py \
	        $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_route.txt $(ECO_EDITS) \
	        > $(ECO_RESULTS)/eco_route.log 2>&1 || { tail -5 $(ECO_RESULTS)/eco_route.log; exit 1; }; \
	    tail -1 $(ECO_RESULTS)/eco_route.log; \
	    echo "$$stamp" > $(ECO_RESULTS)/eco_route.stamp; \
	fi
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	openroad -python -no_splash -exit flow/eco/compare_wires.py $(FLOW_RESULTS)/6_final.odb \
	    $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_wires.txt $(ECO_RESULTS)/eco_route.txt | tail -1

# Final report, netlist, extraction and the flow's GDS of the revision
eco-final: eco-route eco-synth
	$(ECO_ORFS) do-6_report do-6_final.sdc do-gds

# Seal ring and fill
eco-gds: eco-final
	flow/finish/finish.sh $(ECO_RESULTS)/6_final.gds $(ECO_GDS) tohp

# -----------------------------------------------------------------------------
# Sign-off of the revision
# -----------------------------------------------------------------------------

# The revision's own checks, the list of changed masks against the base's
# GDS, its database and GDS against release 1.2's records, and its sign-off
# configuration, on what eco-gds built. The reset runs of all three
# releases are played by eco13-checks.
eco-checks:
	status=0; \
	$(PYTHON_EXE) flow/finish/compare_layers.py $(FINAL_GDS) $(ECO_GDS) --metal-only --xor \
	    > build/eco/masks.log 2>&1 || status=1; \
	bash tests/base_identity.sh $(ECO_RESULTS)/6_final.odb $(ECO_GDS) 1.2 > build/eco/identity.log 2>&1 || status=1; \
	DESIGN_JSON=build/eco/design.json SPARE_EDITS="$(ECO_EDITS)" bash tests/own_checks.sh $(ECO_RESULTS) build/eco/own_checks $(ECO_GDS) \
	    > build/eco/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/tohp-eco $(RECORD) || status=1; \
	wait $$own || status=1; \
	cat build/eco/masks.log build/eco/identity.log build/eco/own_checks.log; \
	exit $$status

eco-signoff: eco-gds
	$(MAKE) --no-print-directory eco-checks RECORD=$(RECORD)

# Hand-off views of release 1.2: the base's view scripts on the revision's
# database and sealed GDS, each view read back. Run after eco-signoff; the
# target does not rebuild the revision.
ECO_HANDOFF = build/eco/handoff

eco-handoff:
	flow/handoff/handoff.sh "$(ECO_RESULTS)" "$(ECO_GDS)" $(ECO_HANDOFF) $(ECO_HANDOFF).work

# Setup and hold of the revision with its drawn fill extracted (R22), beside
# sign-off's extraction of the same database, in every mode at the slow and
# fast corners. Run after eco-signoff, whose parasitics and timing it reads.
# Only the drawn clearance is timed; run fill-01 judged the others on the
# base.
eco-fill-timing:
	FILL_CLEARANCES=0.2 FILL_THREADS=4 flow/eco/fill_timing.sh $(ECO_RESULTS) build/signoff/tohp-eco/parasitics \
	    $(ECO_GDS) build/eco/fill_timing

# Layout picture of the revision: die, pads, macros and cells (faint) as in
# flow-picture without the top-metal grid, with the changed nets' wiring
# (red) and the spare cells used (green)
eco-picture:
	PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_BOXES=build/eco/picture.all \
	    openroad -exit -no_init flow/picture.tcl
	sed -e '/^TopMetal/d' -e 's/^cell /dim /' build/eco/picture.all > build/eco/picture.boxes
	openroad -python -no_splash -exit flow/eco/changed_boxes.py $(ECO_RESULTS)/6_final.odb \
	    $(ECO_RESULTS)/eco_wires.txt build/eco/picture.boxes
	$(PYTHON_EXE) flow/picture.py build/eco/picture.boxes runs/release-1.2-changes.png

# Routing trial of R18: one spare input moved to another tie and back, each
# step routed with every other net held, and both compared with the base
eco-trial: flow-final
	mkdir -p build/eco/trial
	ECO_THREADS=$(ECO_THREADS) openroad -python -no_splash -exit flow/eco/route_changed.py \
	    $(FLOW_RESULTS)/6_final.odb build/eco/trial/out.odb build/eco/trial/out.txt eco/trial_out.edits
	ECO_THREADS=$(ECO_THREADS) openroad -python -no_splash -exit flow/eco/route_changed.py \
	    build/eco/trial/out.odb build/eco/trial/back.odb build/eco/trial/back.txt eco/trial_back.edits
	openroad -python -no_splash -exit flow/eco/compare_wires.py $(FLOW_RESULTS)/6_final.odb \
	    build/eco/trial/out.odb build/eco/trial/out_wires.txt build/eco/trial/out.txt
	openroad -python -no_splash -exit flow/eco/compare_wires.py $(FLOW_RESULTS)/6_final.odb \
	    build/eco/trial/back.odb build/eco/trial/back_wires.txt build/eco/trial/back.txt
