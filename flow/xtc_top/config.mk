export DESIGN_NAME     = xtc_top
export DESIGN_NICKNAME = xtc_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# the lane enters as its abstract, one timing view per corner, written from
# the routed lane (views) or, for an early netlist, the placed one (abstract)
LANE_VIEWS_FROM ?= views
LANE_VIEWS = $(REPO_DIR)/build/flow/xtc_lane/$(LANE_VIEWS_FROM)
SRAM_LIB   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS       = $(LANE_VIEWS)/xtc_lane.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS       = $(LANE_VIEWS)/xtc_lane_slow.lib $(SRAM_LIB)
export ADDITIONAL_SLOW_LIBS  = $(LANE_VIEWS)/xtc_lane_slow.lib $(SRAM_LIB)
export ADDITIONAL_FAST_LIBS  = $(LANE_VIEWS)/xtc_lane_fast.lib $(SRAM_LIB)
export ADDITIONAL_GDS        = $(REPO_DIR)/build/flow/xtc_lane/results/asap7/xtc_lane/base/6_final.gds
export GDS_ALLOW_EMPTY       = fake.*

export VERILOG_FILES = $(shell $(FLOW_SCRIPTS)/rtl_files.py $(REPO_DIR)/rtl xtc_top xtc_lane)
# the flow reads the mode's constraints and the scan ports' in one file
export FLOW_SDC_FILES = $(REPO_DIR)/constraints/xtc_top.sdc $(REPO_DIR)/constraints/xtc_top.scan.sdc
export SDC_FILE       = $(WORK_HOME)/flow.sdc

include $(FLOW_DIR)/xtc_top/synth.mk
include $(FLOW_DIR)/xtc_top/floorplan.mk
include $(FLOW_DIR)/xtc_top/place.mk
include $(FLOW_DIR)/xtc_top/cts.mk
include $(FLOW_DIR)/xtc_top/route.mk
