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

repair_timing_helper -setup
repair_timing_helper -hold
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
