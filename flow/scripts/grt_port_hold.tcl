# port paths after the global route's repair
global_route -start_incremental
set ::port_hold_count 1000
set ::env(PORT_HOLD_PARASITICS) -global_routing
source $::env(FLOW_SCRIPTS)/port_hold.tcl
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
set ::port_hold_tune_only 1
source $::env(FLOW_SCRIPTS)/port_hold.tcl
set ::port_hold_tune_only 0
write_guides $::env(RESULTS_DIR)/route.guide
report_worst_slack -max
report_worst_slack -min
