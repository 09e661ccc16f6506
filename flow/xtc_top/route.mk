# routing
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_port_hold.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/xtc_top_final.tcl

# bumps for the drop analysis, from the specification's power plan
export BUMP_PITCH        = 50
export BUMP_PAD          = 16
export BUMP_LAYER        = M9
export BUMP_SOURCES_FILE = $(REPO_DIR)/signoff/xtc_top.power.toml

# timing ECO on the routed database, by threshold-voltage swaps only
export ECO_TCL         = $(FLOW_SCRIPTS)/eco_timing.tcl
export ECO_ROUNDS      = 6
export ECO_HOLD_MARGIN = 3
export ECO_SETUP_ROOM  = 40
export ECO_HOLD_ROOM   = 20
