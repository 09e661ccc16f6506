# clock tree of the top's registers
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/xtc_top_clock_detach.tcl
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L

# after the tree: the gated branches delayed to the ungated registers, a
# trunk to the lanes' core_clk pins, the SRAMs on the register leaves, and
# the register tree delayed to the lanes' registers
export CLOCK_SCRIPTS    = balance_gated_branches.tcl xtc_top_clock_trunk.tcl
export BALANCED_CLOCKS   = core_clk
export BRANCH_TARGET     = ungated
export BRANCH_TOLERANCE  = 8
export BRANCH_DELAY_CELL = BUFx2_ASAP7_75t_L
export TRUNK_CLOCK      = core_clk
export TRUNK_BLOCK      = xtc_lane
export TRUNK_BUFFER     = BUFx12f_ASAP7_75t_L
export TRUNK_SEGMENT    = 60
export TRUNK_DELAY_CELL = BUFx4_ASAP7_75t_L
export TRUNK_TOLERANCE  = 8
# a leaf net spread wider than this (um) is split by xtc_top_clock_trunk.tcl
export LEAF_SPAN        = 40
export LANE_CLOCK_MEAN  = $(shell cat $(LANE_VIEWS)/xtc_lane_clock_mean.txt 2>/dev/null)

# timing repair against budgets that follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl
export PROJECT_SDC            = $(WORK_HOME)/flow.sdc

# hold on input port paths, after the tree and after global routing
export PORT_HOLD_CELL    = BUFx2_ASAP7_75t_R
export PORT_HOLD_EXCLUDE = fe_*
export PORT_HOLD_STEP    = 28
export PORT_HOLD_MARGIN  = 0
export HOLD_BUFFER_PERCENT = 60
