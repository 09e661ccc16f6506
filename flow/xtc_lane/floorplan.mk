-include $(WORK_HOME)/outline.mk

export MAX_ROUTING_LAYER = M6
export PDN_TCL           = $(FLOW_SCRIPTS)/xtc_lane_pdn.tcl

# capture register
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/xtc_lane_regions.tcl
export CAPTURE_WIDTH      = 18
export CAPTURE_HEIGHT     = 8
