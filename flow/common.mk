export PLATFORM = asap7

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR    := $(abspath $(FLOW_DIR)/..)
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts

# libraries
# LVT gives the flops and clock buffers, SLVT is kept for the critical paths.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND    = slang
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
export POST_SYNTH_TCL        = $(FLOW_SCRIPTS)/scan_swap.tcl

# floorplan
# The lane outline is derived from the top, so both levels share these.
export LANE_UTILIZATION = 0.58
export TOP_UTILIZATION  = 0.52
export TOP_ASPECT_RATIO = 3
export TOP_OWN_CELLS    = 11000
export LANE_CHANNEL     = 10
export LANE_END_GAP     = 10
export LANE_MARGIN      = 1.08
export TOP_MARGIN       = 2.16
export OUTLINE_FILE     = $(WORK_HOME)/outline.mk
export PLACE_SITE = asap7sc7p5t
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# placement
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/drop_regions.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# repair
export HOLD_SLACK_MARGIN = 10
export SKIP_LAST_GASP    = 1
