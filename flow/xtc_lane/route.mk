# routing
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_port_hold.tcl
