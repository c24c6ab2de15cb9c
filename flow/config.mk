# -----------------------------------------------------------------------------
# config.mk : OpenROAD-flow-scripts settings for tohp
# -----------------------------------------------------------------------------

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P  := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P  := RM_IHPSG13_1P_512x32_c2_bm_bist

export DESIGN_NAME = tohp
export PLATFORM    = ihp-sg13g2
export NUM_CORES   = 12

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_2P).lef \
                              $(SRAM_DIR)/lef/$(SRAM_1P).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_2P).gds \
                              $(SRAM_DIR)/gds/$(SRAM_1P).gds

export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export VERILOG_FILES         ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(FLOW_DIR)/constraints/tohp.sdc
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth/pads.tcl
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA               = 1

# Output pads inside a generate loop reach their bus port through an assign,
# and Yosys would put a buffer between the pad and the port.
export SYNTH_INSBUF = 0

# Input pads look like buffers to ABC and the resizer.
export DONT_USE_CELLS = sg13g2_IOPad*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Square core at 52% utilization, side = sqrt((cells + 703,946 um2 SRAM) /
# 0.52), the width rounded up to whole 0.48 um sites and the height to whole
# 3.78 um rows. Macro keep-outs are not in the count. Release 2.1 carries
# 818,465 um2 of cells (route-18), which gives 3,556 sites by 452 rows
# (1,706.88 x 1,708.56 um), the outline of release 1.3. It holds 51 to 53%
# for 783,371 to 841,696 um2 of cells. The pad ring and supply ring channel
# take 364.8 um on each side, so the die is 2,437 um wide. The 26 pads of the
# east row set the die height of 2,760 um, and the core is centred in it on
# the row grid.
export DIE_AREA  = 0 0 2437 2760
export CORE_AREA = 364.8 525.42 2071.68 2233.98

export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan/pads.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan/keep.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/floorplan/pdn.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/floorplan/tracks.tcl
export REMOVE_ABC_BUFFERS  = 1

# Wire and via RC fitted to sign-off's extraction (runs/corr-01.rst)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/route/parasitics.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The cells take about a third of the core left free by the SRAMs and their
# keep-outs, so a density of 0.45 spreads them over the free area with room
# for repair, where 0.60 packed them into one block in the core's centre.
export PLACE_DENSITY         ?= 0.45
export DONT_BUFFER_PORTS      = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place/supplies.tcl

# Units are placed by the macros, the pads and timing, with no region. A
# region fences every other cell out of its box and piles its own cells on
# the box edge, where the timing-driven placer stops (RSZ-2008), and seeds
# are lost in the first iterations (runs/place-07.rst).

# Design-rule repair leaves each load a fifth under Liberty's limit: in
# route-06 two outputs that the estimate kept under 300 fF came to 350 and
# 361 fF in sign-off's extraction at the slow corner.
export CAP_MARGIN             = 20

# Seven routability passes never reached the placer's own congestion target,
# while global routing of the placed design shows no overflow.
export GPL_ROUTABILITY_DRIVEN = 0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The flow times every test path with the functional clocks (mode flow in the
# SDC), so that repair also sees scan shift hold.
export SIGNOFF_MODE ?= flow

# The hook builds every clock net before the tree builder's turn: trunks
# from the pads, the gates (those on a trunk at its start), and below each
# gate and register tap a tree whose leaves drive at most 8 sinks (the
# library's fanout limit) within 400 um, buffer sizes from the slew target.
# The tree builder, which has nothing left to build, is not run.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts/clock_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts/post_cts.tcl
export TOHP_SDC               = $(FLOW_DIR)/constraints/tohp.sdc
export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.05

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/pre_global_route.tcl
export TOHP_LAYERS_TCL      = $(FLOW_DIR)/route/layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route/decap.tcl

# The stock repair after detailed routing would place diodes among the decap.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL        = $(FLOW_DIR)/route/antennas.tcl

# Timing repair against the extraction after the antenna round, in the
# router's session (flow/eco/eco.tcl). Its own reroute of the nets that the
# router leaves with markers takes over from the router's last passes.
export TOHP_ROUTE_ECO ?= 1
export DETAILED_ROUTE_END_ITERATION = 30

# Rounds repeat until the routed copy, on sign-off's extraction, holds at
# least 70 ps of hold at every endpoint. The goal is 20 ps on the extraction
# and 20 ps with the drawn fill, and in route-18 the fill took up to 39 ps
# at the fast corner from endpoints whose capture clock arrives 0.4 to 0.9
# ns after the launch clock (about 5% of that skew, one endpoint left at
# +16 ps). The target leaves room for 50 ps.
export ECO_ROUNDS           = 3
export TOHP_ECO_HOLD_TARGET = 0.07

# Setup likewise repeats to 0.45 ns, above the release goal of 0.40 ns at
# the slow corner: route-17's copy read +0.135 ns (scheduler read_select to
# next_entry, buf_1 and buf_2 on nets of 120 to 370 fF), which the repair
# left alone at its margin of 0.05 ns.
export TOHP_ECO_SETUP_TARGET = 0.45

# Slew above which a driver on a setup path under the target is sized up or
# buffered in the routed repair (ns, slowest corner). On route-20's routed
# copy the pins of the abort path read 0.04 to 0.40 ns, and 1.54 ns after
# the one gate that drove a 400 um wire alone.
export TOHP_ECO_SLEW_LIMIT   = 0.35

# The route stage erases the repair settings of the earlier stages, so the
# repair in its session takes them under names of its own.
export TOHP_ECO_SETUP_MARGIN = $(TOHP_ECO_SETUP_TARGET)
export TOHP_ECO_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)
export TOHP_ECO_CAP_MARGIN   = $(CAP_MARGIN)

# Final slack also read on sign-off's extraction of the chip
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/finish/final_timing.tcl

# Decap goes in before detailed routing, so fill takes only the gaps left.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
