-include $(WORK_HOME)/outline.mk

export MAX_ROUTING_LAYER   = M7
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/xtc_top_macros.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/xtc_top_pdn.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export LANE_CHANNEL_MAX    = 12
export SRAM_GAP            = 4
# 12 rows: the 2 um macro halo takes 8 of them, and 4 rows of 0.27 um under
# each lane hold its 30 front-end port buffers (about 13 um of BUFx4 in one row)
export LANE_BASE_ROWS      = 12
export SRAM_PIN_EDGE       = 0.87

# register file, in a region at the west end that stays through legalization
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/xtc_top_regions.tcl
export REGISTER_FILE_WIDTH  = 40
export KEEP_REGIONS         = register_file
