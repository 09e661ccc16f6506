# regions kept through legalization end here, so that later legalization of
# tree and repair cells sees none
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# the port nets kept through global placement may be repaired from here on
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# setup repair on the placed netlist, ahead of the clock tree
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement

# repair buffers join the supplies
global_connect

estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/place_report.tcl
