# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_gates_at_entry.tcl
export ROOT_GATE_CLOCKS = core_clk
export ROOT_GATE_CELL   = ICGx4_ASAP7_75t_L
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L

# after the tree: the capture register on its own tap of fwd_clk, and the
# gated branches more than 6 ps ahead of the mean delayed
export CLOCK_SCRIPTS  = capture_tap.tcl balance_gated_branches.tcl
export CAPTURE_CLOCK  = fwd_clk
export CAPTURE_INPUTS = fe_*
export CAPTURE_BUFFER = BUFx12f_ASAP7_75t_L
export BALANCED_CLOCKS   = core_clk
export BRANCH_TOLERANCE  = 6
export BRANCH_DELAY_CELL = BUFx2_ASAP7_75t_L

# timing repair against budgets that follow the tree, with 10 ps of setup
# margin: lane-15 met setup at global route and missed by 5.3 ps on 2 port
# paths and 7.5 ps on 4 outputs after routing, where the swaps-only ECO
# could not mend them
export SETUP_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl
export PROJECT_SDC            = $(WORK_HOME)/flow.sdc

# hold on input port paths, after the tree and after global routing
export PORT_HOLD_CELL    = BUFx2_ASAP7_75t_R
export PORT_HOLD_EXCLUDE = fe_*
export PORT_HOLD_STEP    = 28
# lane-14 missed hold by up to 3.1 ps on 49 port paths after routing, which
# read them met at global route
export PORT_HOLD_MARGIN  = 5
# the last hold buffer of each port path takes the flavour that puts it in
# the middle of the path's window at SS, or goes (port_hold.tcl)
export PORT_HOLD_CANDIDATES = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
export HOLD_BUFFER_PERCENT = 20

# capture register insertion, and its data matched to the clock
export CAPTURE_INSERTION  = 134
export CAPTURE_DELAY_CELL = BUFx2_ASAP7_75t_L
export CAPTURE_DATA_CELL  = BUFx2_ASAP7_75t_R
export CAPTURE_DATA_STEP  = 28
# the top's front-end port buffer and its wires: from the top's pins the data
# read 43 ps (rising) and 50 ps (falling) later against fwd_clk than from the
# lane's (top-14 on lane-14, SS), so the lane matches its data that much early
export CAPTURE_DATA_OFFSET = 46
