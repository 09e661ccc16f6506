-include $(WORK_HOME)/outline.mk

export MAX_ROUTING_LAYER = M6
export PDN_TCL           = $(FLOW_SCRIPTS)/xtc_lane_pdn.tcl

# port registers
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/xtc_lane_regions.tcl
export PORT_BAND          = 8
export CAPTURE_WIDTH      = 18
