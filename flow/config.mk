# ============================================================================
# config.mk : BBRX OpenROAD flow settings
# ============================================================================

BBRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BBRX_FLOW := $(BBRX_ROOT)/flow

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = bbrx
export DESIGN_NICKNAME = bbrx
export PLATFORM        = ihp-sg13g2

# RTL in the order of design.json, the package first
BBRX_RTL_LIST := $(shell cd $(BBRX_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BBRX_RTL_LIST)),)
BBRX_RTL_LIST := rtl/bbrx_pkg.sv $(filter-out rtl/bbrx_pkg.sv,$(sort $(patsubst $(BBRX_ROOT)/%,%,$(wildcard $(BBRX_ROOT)/rtl/*.sv))))
endif
export VERILOG_FILES ?= $(addprefix $(BBRX_ROOT)/,$(BBRX_RTL_LIST))

export SDC_FILE      = $(BBRX_FLOW)/constraints/bbrx_flow.sdc
export BBRX_FLOW_SDC = $(BBRX_FLOW)/constraints/bbrx_flow.sdc

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

BBRX_SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BBRX_SRAMS     = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export BBRX_SURV_RAM = RM_IHPSG13_1P_64x64_c2_bm_bist
export BBRX_OUT_RAM  = RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(BBRX_SRAMS),$(BBRX_SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(BBRX_SRAMS),$(BBRX_SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(BBRX_SRAMS),$(BBRX_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(BBRX_SRAMS),$(BBRX_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(BBRX_SRAMS),$(BBRX_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# Setup is repaired at the slow corner and hold at the fast one
export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7520

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die, 1.4:1 with the long side east-west, sized at 54% utilization from
# the synthesis with three fingers and both real-part trees (run trial-6):
#   standard cells after scan replacement,
#   synthesis buffers removed               A_std  =   860,829 um2
#   SRAMs  4 x 784.48 x 64.36 + 2 x 702.83 x 136.97 =   394,490 um2
#   core   (A_std + A_sram) / 0.54                  = 2,324,665 um2
# The core sits 17.28 um (36 sites) in from the east and west die edges and
# 18.90 um (5 rows) from the north and south ones. That margin holds the
# Metal5 and TopMetal1 rings (3 um offset, two 5 um rings 2 um apart) with
# over 2 um to spare. Solving (1.4 H - 34.56) (H - 37.80) = 2,324,665 and
# rounding to whole sites and rows gives:
#   core   1813.44 x 1281.42 um  (3778 sites, 339 rows)  2,323,778 um2, 54.02%
#   die    1848.00 x 1319.22 um  ratio 1.4008
export BBRX_START_UTIL = 0.54
export DIE_AREA  = 0 0 1848.00 1319.22
export CORE_AREA = 17.28 18.90 1830.72 1300.32

export PLACE_SITE       = CoreSite
export MAKE_TRACKS      = $(BBRX_FLOW)/scripts/make_tracks.tcl
export FASTROUTE_TCL    = $(BBRX_FLOW)/scripts/fastroute.tcl

# Macro column, bands and fence
export BBRX_MACRO_HALO    = 10.0
export BBRX_FENCE_UTIL    = 0.65
export BBRX_ACS_PATTERNS  = u_vit.u_acs.* u_vit.u_traceback.*
export BBRX_MOUTH_DEPTH   = 30.0
export BBRX_SURV_BAND     = 120.0
export BBRX_COMBINER_PATTERNS = u_rake.u_combiner.*

export POST_FLOORPLAN_TCL  = $(BBRX_FLOW)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(BBRX_FLOW)/scripts/floorplan.tcl
export TAPCELL_TCL         = $(BBRX_FLOW)/scripts/tapcell.tcl
export PDN_TCL             = $(BBRX_FLOW)/scripts/pdn.tcl
export POST_PDN_TCL        = $(BBRX_FLOW)/scripts/write_floorplan_def.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.70

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export REMOVE_ABC_BUFFERS     = 1
export POST_GLOBAL_PLACE_TCL  = $(BBRX_FLOW)/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(BBRX_FLOW)/scripts/write_place_def.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too. CTS_ARGS replaces the
# CTS_* settings, so each is repeated as a flag. The tree's own non-default
# rules stay off: on the tree's nets they sent global routing into rounds
# of dropping them one net at a time. Only the trunk gets a rule
# (post_cts.tcl).
#
# Buffers no larger than buf_8, and buf_8 at the root of each gated branch,
# because the root buffer is used again under every clock gate. With the
# stock buf_16 and a buffer every 100 um, the tree took 28 mW of the 76 mW
# full load and 2.78 ns of insertion (trial-5 placement, estimated wires).
# A buffer every 400 um, buf_2 to buf_8 and buf_4 over the sink clusters
# gave 14 mW and 2.54 ns on the same placement, since the trunk's wires are
# short of what a buf_8 drives within the slew limit.
#
# The clock gates and macros are clustered eight at a time within 250 um.
# The builder's default put four gates into a cluster up to 1569 um across,
# so one leaf buffer drove gates on both sides of the die, and the gates'
# arrivals spread by 0.5 ns. The ungated registers lie scattered, so their
# clusters may span 120 um, and the tree does without dummy loads. Buffer
# sizes below the gates and in the delay chains are set in post_cts.tcl.
# On the release 1.1 placement the trunk then took 3.42 mW instead of
# 4.56 mW, with 2.46 ns of insertion and 0.44 ns of skew (estimated wires,
# slow corner).
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 120
export CTS_BUF_DISTANCE       = 400
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 8 -sink_clustering_max_diameter 120 \
                                -macro_clustering_size 8 -macro_clustering_max_diameter 250 \
                                -distance_between_buffers 400 -apply_ndr none -dont_use_dummy_load \
                                -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
                                -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
export BBRX_GATE_SINKS        = 48
export PRE_CTS_TCL            = $(BBRX_FLOW)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BBRX_FLOW)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER            = Metal2
export MAX_ROUTING_LAYER            = Metal5
export PRE_GLOBAL_ROUTE_TCL         = $(BBRX_FLOW)/scripts/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill without decaps: placed before detailed routing they stay clean
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES           = 4
export SKIP_REPORT_METRICS = 0
