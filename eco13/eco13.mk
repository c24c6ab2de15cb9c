# -----------------------------------------------------------------------------
# eco13.mk : release 1.3 metal-only revision of release 1.2
# -----------------------------------------------------------------------------

# Release 1.3's patches and edits live in eco13/ and are applied after
# release 1.2's (eco/) to a copy of their own, so that release 1.2's copy
# (build/eco/src) and configuration never see them.
ECO13_SRC     = build/eco13/src
ECO13_PATCHES = $(sort $(wildcard eco13/*.patch))
ECO13_EDITS   = eco13/function.edits
ECO13_WORK    = build/eco13/flow
ECO13_RESULTS = $(ECO13_WORK)/results/ihp-sg13g2/tohp/eco13
ECO13_GDS     = build/eco13/final/tohp.gds
ECO13_CONFIG  = signoff/tohp_eco13.toml
ECO13_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO13_WORK) FLOW_VARIANT=eco13
TECH_LEF      = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: eco13-src eco13-release-runs eco13-listed-misses eco13-clear-edge eco13-synth eco13-route eco13-route-case eco13-final \
        eco13-gds eco13-checks eco13-signoff eco13-handoff eco13-fill-timing eco13-picture

# -----------------------------------------------------------------------------
# Patched sources and their synthesis
# -----------------------------------------------------------------------------

# Patched copy of release 1.3: the committed files, release 1.2's patches,
# then release 1.3's. Made anew on every call. Every run's expected outputs
# are written again, since the receive detector moves the scheduler's
# frames after each reset.
eco13-src:
	rm -rf $(ECO13_SRC)
	mkdir -p $(ECO13_SRC)
	cp -r rtl tb model tests doc design.json $(ECO13_SRC)/
	for patch in $(ECO_PATCHES) $(ECO13_PATCHES); do \
	    patch -p1 -s -d $(ECO13_SRC) < $$patch || exit 1; \
	done
	cd $(ECO13_SRC) && $(PYTHON) model/generate.py
	$(PYTHON) eco/design_json.py $(ECO13_SRC)/design.json $(ECO13_SRC) build/eco13/design.json

# Release 1.3's reset runs on the RTL of all three releases
eco13-release-runs: eco-src eco13-src
	bash tests/release_runs.sh build/eco/design.json build/eco13/release_runs build/eco13/design.json

# Runs that fail on every release, listed as misses in the README. The
# target fails while they do.
eco13-listed-misses: eco-src eco13-src
	RELEASE_RUNS=tx_flip_core_reset_copied bash tests/release_runs.sh build/eco/design.json \
	    build/eco13/listed_misses build/eco13/design.json

# No receive frame pulse from a receive reset's clearing edge: the twelve
# counted runs of release 1.3 with tests/rx_clear_edge_monitor.sv bound into
# the core, then again with a fault whose pulse register follows the pad
# reset alone, on which the monitor must fail. The bench alone passes that
# fault, since the extra pulse moves the scheduler's frame but no output.
eco13-clear-edge: eco13-src
	bash tests/rx_clear_edge.sh build/eco13/clear_edge
	if bash tests/rx_clear_edge.sh build/eco13/clear_edge_fault tests/faults/rx_pulse_on_pad_reset.patch \
	    > build/eco13/clear_edge_fault.log 2>&1; then \
	    echo "CLEAR-EDGE FAIL: the monitor passed tests/faults/rx_pulse_on_pad_reset.patch"; exit 1; \
	fi
	awk '$$1 == "reset_rx" && $$5 > 0 { found = 1 } END { exit !found }' build/eco13/clear_edge_fault/summary.txt || \
	    { echo "CLEAR-EDGE FAIL: the monitor did not fail the fault's reset_rx"; exit 1; }
	grep '^reset_rx ' build/eco13/clear_edge_fault/summary.txt
	echo "CLEAR-EDGE PASS: the monitor fails on the fault"

eco13-synth: eco13-src
	$(ECO13_ORFS) VERILOG_FILES="$$(ls $(ECO13_SRC)/rtl/*.sv | sort | tr '\n' ' ')" synth

# -----------------------------------------------------------------------------
# Metal-only change on release 1.2's database
# -----------------------------------------------------------------------------

# The edits are routed on release 1.2's final database with every other
# net's wiring held, then the rerouted wiring is checked for spacing against
# the held wiring as ordinary wiring. The routing runs again only when the
# content of its inputs changes. Release 1.2's database is built by
# eco-final, which this target does not call, so that it can run beside
# release 1.2's sign-off.
eco13-route:
	@[ -f $(ECO_RESULTS)/6_final.odb ] || { echo "eco13-route: no release 1.2 database, run make eco-final"; exit 1; }
	@mkdir -p $(ECO13_RESULTS)
	@stamp=$$(cat $(ECO13_EDITS) flow/eco/route_changed.py | sha1sum | cut -c1-40)-$$(sha1sum < $(ECO_RESULTS)/6_final.odb | cut -c1-40); \
	if [ -f $(ECO13_RESULTS)/6_1_fill.odb ] && [ "$$(cat $(ECO13_RESULTS)/eco_route.stamp 2>/dev/null)" = "$$stamp" ]; then \
	    echo "eco13-route: inputs unchanged, $(ECO13_RESULTS)/6_1_fill.odb kept"; \
	else \
	    rm -f $(ECO13_RESULTS)/6_1_fill.odb $(ECO13_RESULTS)/eco_route.stamp; \
	    ECO_THREADS=$(ECO_THREADS) openroad -python -no_splash -exit flow/eco/route_changed.py \
	        $(ECO_RESULTS)/6_final.odb $(ECO13_RESULTS)/6_1_fill.odb $(ECO13_RESULTS)/eco_route.txt $(ECO13_EDITS) \
	        > $(ECO13_RESULTS)/eco_route.log 2>&1 || { tail -5 $(ECO13_RESULTS)/eco_route.log; exit 1; }; \
	    tail -1 $(ECO13_RESULTS)/eco_route.log; \
	    echo "$$stamp" > $(ECO13_RESULTS)/eco_route.stamp; \
	fi
	openroad -python -no_splash -exit flow/eco/check_routed.py $(ECO13_RESULTS)/6_1_fill.odb \
	    $(ECO13_RESULTS)/eco_route.txt $(TECH_LEF) $(ECO13_RESULTS)/check_routed.txt \
	    > $(ECO13_RESULTS)/check_routed.log 2>&1 || { tail -12 $(ECO13_RESULTS)/check_routed.log; exit 1; }
	tail -1 $(ECO13_RESULTS)/check_routed.log
	cp $(ECO_RESULTS)/5_route.sdc $(ECO13_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO13_RESULTS)/scan_chains.txt
	cp $(ECO_RESULTS)/5_route.sdc $(ECO13_RESULTS)/6_1_fill.sdc
	openroad -python -no_splash -exit flow/eco/compare_wires.py $(ECO_RESULTS)/6_final.odb \
	    $(ECO13_RESULTS)/6_1_fill.odb $(ECO13_RESULTS)/eco_wires.txt $(ECO13_RESULTS)/eco_route.txt | tail -1

# The spacing check of eco13-route on a copy of the result with a Metal2
# wire 0.1 um beside a rerouted net. The target fails unless the check does.
eco13-route-case:
	mkdir -p build/eco13/route_case
	openroad -python -no_splash -exit tests/check_routed_case.py $(ECO13_RESULTS)/6_1_fill.odb \
	    $(ECO13_RESULTS)/eco_route.txt build/eco13/route_case/case.odb build/eco13/route_case/case.txt | tail -1
	if openroad -python -no_splash -exit flow/eco/check_routed.py build/eco13/route_case/case.odb \
	    build/eco13/route_case/case.txt $(TECH_LEF) build/eco13/route_case/check.txt > build/eco13/route_case/check.log 2>&1; then \
	    echo "ROUTE-CASE FAIL: the spacing check passed a wire 0.1 um beside a rerouted net"; exit 1; \
	fi
	tail -1 build/eco13/route_case/check.log
	echo "ROUTE-CASE PASS: the spacing check fails on the case"

# Final report, netlist, extraction and the flow's GDS of the revision
eco13-final: eco13-route eco13-synth
	$(ECO13_ORFS) do-6_report do-6_final.sdc do-gds

# Seal ring and fill
eco13-gds: eco13-final
	flow/finish/finish.sh $(ECO13_RESULTS)/6_final.gds $(ECO13_GDS) tohp

# -----------------------------------------------------------------------------
# Sign-off of the revision
# -----------------------------------------------------------------------------

# The changed masks against release 1.2's and release 1.1's GDS, the reset
# runs on all three releases' RTL, the route check's failing case, the own
# scripts and the sign-off configuration, on what eco13-gds built. Release
# 1.2's patched copy and GDS are read, not made.
eco13-checks:
	status=0; \
	$(PYTHON_EXE) flow/finish/compare_layers.py $(ECO_GDS) $(ECO13_GDS) --metal-only --xor \
	    > build/eco13/masks_1_2.log 2>&1 || status=1; \
	$(PYTHON_EXE) flow/finish/compare_layers.py $(FINAL_GDS) $(ECO13_GDS) --metal-only --xor \
	    > build/eco13/masks_1_1.log 2>&1 || status=1; \
	bash tests/release_runs.sh build/eco/design.json build/eco13/release_runs build/eco13/design.json \
	    > build/eco13/release_runs.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory eco13-route-case > build/eco13/route_case.log 2>&1 || status=1; \
	DESIGN_JSON=build/eco13/design.json SPARE_EDITS="$(ECO_EDITS) $(ECO13_EDITS)" \
	    bash tests/own_checks.sh $(ECO13_RESULTS) build/eco13/own_checks $(ECO13_GDS) \
	    > build/eco13/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run $(ECO13_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/tohp-eco13 $(RECORD) || status=1; \
	wait $$own || status=1; \
	cat build/eco13/masks_1_2.log build/eco13/masks_1_1.log build/eco13/release_runs.log build/eco13/route_case.log \
	    build/eco13/own_checks.log; \
	exit $$status

eco13-signoff: eco13-gds
	$(MAKE) --no-print-directory eco13-checks RECORD=$(RECORD)

# -----------------------------------------------------------------------------
# Views, fill timing and picture
# -----------------------------------------------------------------------------

ECO13_HANDOFF = build/eco13/handoff

eco13-handoff:
	flow/handoff/handoff.sh "$(ECO13_RESULTS)" "$(ECO13_GDS)" $(ECO13_HANDOFF) $(ECO13_HANDOFF).work

eco13-fill-timing:
	FILL_CLEARANCES=0.2 FILL_THREADS=4 flow/eco/fill_timing.sh $(ECO13_RESULTS) build/signoff/tohp-eco13/parasitics \
	    $(ECO13_GDS) build/eco13/fill_timing

eco13-picture:
	PICTURE_ODB=$(ECO13_RESULTS)/6_final.odb PICTURE_BOXES=build/eco13/picture.all \
	    openroad -exit -no_init flow/picture.tcl
	sed -e '/^TopMetal/d' -e 's/^cell /dim /' build/eco13/picture.all > build/eco13/picture.boxes
	openroad -python -no_splash -exit flow/eco/changed_boxes.py $(ECO13_RESULTS)/6_final.odb \
	    $(ECO13_RESULTS)/eco_wires.txt build/eco13/picture.boxes
	$(PYTHON_EXE) flow/picture.py build/eco13/picture.boxes runs/release-1.3-changes.png
