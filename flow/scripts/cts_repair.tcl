# the level's own clock structure around the built tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
foreach script $::env(CLOCK_SCRIPTS) {
  source $::env(FLOW_SCRIPTS)/$script
}

# port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# The SRAM inputs need about 50 ps of hold at every corner, five buffers
# each, which is more than the default share of new buffers at the top.
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set ::port_hold_count 0
set ::env(PORT_HOLD_PARASITICS) -placement
source $::env(FLOW_SCRIPTS)/port_hold.tcl
detailed_placement
check_placement

# repair buffers join the supplies
global_connect

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
