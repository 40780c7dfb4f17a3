# -----------------------------------------------------------------------------
# config.mk  OpenROAD-flow-scripts settings for cmc
# -----------------------------------------------------------------------------

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PDK_ROOT    ?= /opt/pdk
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = cmc
export DESIGN_NICKNAME = cmc
export FLOW_VARIANT   ?= base
export WORK_HOME      ?= $(PROJECT_DIR)/build/flow

# =============================================================================
# Design and libraries
# =============================================================================

RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE       = $(PROJECT_DIR)/constraints/cmc.sdc
export CMC_SDC        = $(SDC_FILE)

# The layout is built at the 120 MHz grade's period, and the 125 MHz grade
# is timed on the same database at 8.0 ns
export CLK_PERIOD     = 8.333

SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Setup is closed at the slow corner and hold at the fast one. Synthesis maps
# against the slow corner.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The platform bars the scan clock gate, which Yosys maps every enable onto.
override DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export DONT_USE_CELLS

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS     = 1

# =============================================================================
# Floorplan
# =============================================================================

# Outline, 5:1 at 52% starting utilization of standard cells and macros
#
#   macros        12 x 784.48 x 191.34 + 2 x 402.61 x 219.77   1,978,191 um2
#   cells         LANES = 2 synthesis, without ABC buffers         507,212 um2
#   core area     (macros + cells) / 0.52                        4,779,623 um2
#   core width    sqrt(5 x core area) = 4,888.6, to 0.48 um sites  4,888.80 um
#   core height   core width / 5 = 977.8, to 259 rows of 3.78 um   979.02 um
#   utilization   2,485,404 / (4,888.80 x 979.02)                    51.9 %
#   die width     core width plus 2 x 9.6 um, rounded up to 28.8 um, so that
#                 the grid pitch W / 60 falls on the 0.48 um track grid
#   die height    core height plus 2 x 11.34 um (three rows)
CORE_WIDTH  = 4888.80
CORE_HEIGHT = 979.02
DIE_WIDTH  := $(shell python3 -c 'import math; print(round(math.ceil(($(CORE_WIDTH) + 19.2) / 28.8) * 28.8, 2))')
CORE_LEFT  := $(shell python3 -c 'print(round(int(($(DIE_WIDTH) - $(CORE_WIDTH)) / 2 / 0.48) * 0.48, 2))')
DIE_HEIGHT := $(shell python3 -c 'print(round($(CORE_HEIGHT) + 22.68, 2))')
export DIE_AREA  := 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA := $(CORE_LEFT) 11.34 $(shell python3 -c 'print(round($(CORE_LEFT) + $(CORE_WIDTH), 2), round(11.34 + $(CORE_HEIGHT), 2))')

# Wire RC fitted to sign-off's extraction, with its corner spread, so that
# the estimates at placement and global route track the routed block
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

export MAKE_TRACKS         = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 10 10
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export IO_PLACER_H         = Metal3
export IO_PLACER_V         = Metal2 Metal4

# =============================================================================
# Placement
# =============================================================================

# No lane placement regions. The global placer counts the area under every
# macro and blockage against each region's free area, and with the macros
# covering 41% of the core any lane region gets a negative target density
# and diverges (GPL-0305).
export PLACE_DENSITY                 = 0.62
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_repair.tcl

# =============================================================================
# Clock tree
# =============================================================================

# CTS_ARGS replaces the separate settings, so the fanout limit of 8 is
# repeated here as the sink cluster size. The tree keeps default wires,
# since repair after a tree with non-default rules stopped on ODB-0445.
# The latency balancer builds its delay chains from the root buffer, and
# with buf_16 there the chains in front of the ungated branch's enable gates
# drew 3.1 of run 10's 7.9 mW at idle; buf_4 delays as well for a quarter of
# the load. The tree itself keeps buf_16, since with buf_4 and buf_8 allowed
# in it three tap macros' clock pins read 0.91 ns at sign-off (run 13). Some
# delay buffers end up driving leaf nets, so 40 register clock pins read over
# 150 ps after the tree with either list (runs 13 and 14, 7 in run 12 a with
# buf_16 delay chains), and the clock repair and the repair round take them.
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 8 \
                                -distance_between_buffers 100 -root_buf sg13g2_buf_4 \
                                -buf_list sg13g2_buf_16 -repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export CLOCK_REPAIR_TCL       = $(FLOW_DIR)/clock_repair.tcl
export HOLD_SLACK_MARGIN      = 0.05

# =============================================================================
# Routing
# =============================================================================

# Diodes at every macro input and at every gate that a macro drives, since
# the router's antenna check does not see the wires and gates inside a macro
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Plain fill only, since the decap cells break Metal1 spacing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL   = 0
