# the ECO's swaps on the router's database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_unpatched.odb 5_route.sdc

proc eco_swap {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

source $::env(RESULTS_DIR)/5_4_eco_swaps.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
