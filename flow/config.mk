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

# The core holds 601,200 um2 of cells after scan insertion, plus 17.5% for the
# clock tree and repair and 1.5% for spares, with 703,946 um2 of SRAM, at 52%:
# 3,444 sites by 437 rows (1,653.12 x 1,651.86 um). The pad ring takes 320 um
# on each side and the supply ring channel 45 um. The 26 pads of the east row
# set the die height.
export DIE_AREA  = 0 0 2383 2760
export CORE_AREA = 364.8 555.66 2017.92 2207.52

export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan/pads.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan/keep.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/floorplan/pdn.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/floorplan/tracks.tcl
export REMOVE_ABC_BUFFERS  = 1

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export DONT_BUFFER_PORTS      = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place/supplies.tcl

# Seven routability passes never reached the placer's own congestion target,
# while global routing of the placed design shows no overflow.
export GPL_ROUTABILITY_DRIVEN = 0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The flow times every test path with the functional clocks (mode flow in the
# SDC), so that repair also sees scan shift hold.
export SIGNOFF_MODE ?= flow

# Leaf clusters of 8 for the library's fanout limit of 8, and a buffer every
# 200 um on the trunks.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts/clock_gates.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 8 -distance_between_buffers 200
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

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/layers.tcl
export TOHP_LAYERS_TCL      = $(FLOW_DIR)/route/layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route/decap.tcl

# The stock repair after detailed routing would place diodes among the decap.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL        = $(FLOW_DIR)/route/antennas.tcl

# Timing repair against the extraction after the antenna round, in the
# router's session (flow/eco/eco.tcl). Off until a routed run has tried it:
# route-04, which would have, was stopped in its detailed routing for want
# of time.
export TOHP_ROUTE_ECO ?= 0

# Decap goes in before detailed routing, so fill takes only the gaps left.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
