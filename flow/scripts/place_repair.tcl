# setup repair on the placed netlist, ahead of the clock tree
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement

# repair buffers join the supplies
global_connect

estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/place_report.tcl
