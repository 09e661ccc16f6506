# routing
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_port_hold.tcl


# timing ECO on the routed database, by threshold-voltage swaps only
export ECO_TCL         = $(FLOW_SCRIPTS)/eco_timing.tcl
export ECO_ROUNDS      = 6
export ECO_HOLD_MARGIN = 3
export ECO_SETUP_ROOM  = 40
export ECO_HOLD_ROOM   = 20
