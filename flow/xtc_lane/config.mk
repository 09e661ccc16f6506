export DESIGN_NAME     = xtc_lane
export DESIGN_NICKNAME = xtc_lane

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(shell $(FLOW_SCRIPTS)/rtl_files.py $(REPO_DIR)/rtl xtc_lane)
# the flow reads the mode's constraints and the scan ports' in one file
export FLOW_SDC_FILES = $(REPO_DIR)/constraints/xtc_lane.sdc $(REPO_DIR)/constraints/xtc_lane.scan.sdc
export SDC_FILE       = $(WORK_HOME)/flow.sdc

include $(FLOW_DIR)/xtc_lane/synth.mk
include $(FLOW_DIR)/xtc_lane/floorplan.mk
include $(FLOW_DIR)/xtc_lane/place.mk
include $(FLOW_DIR)/xtc_lane/cts.mk
include $(FLOW_DIR)/xtc_lane/route.mk
