# the ECO's swaps on the router's database
source $::env(SCRIPTS_DIR)/load.tcl
set source [expr {[env_var_exists_and_non_empty ECO_SOURCE] ? $::env(ECO_SOURCE) : "5_route_unpatched"}]
set stem [expr {[env_var_exists_and_non_empty ECO_STEM] ? $::env(ECO_STEM) : "5_4"}]
load_design $source.odb 5_route.sdc

proc eco_swap {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

source $::env(RESULTS_DIR)/${stem}_eco_swaps.tcl

# A net that shares an instance's name becomes a wire and a cell of one name
# in the written netlist, which no reader accepts; such nets get a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "eco: net [$net getName] renamed to [$net getName]_net"
    $net rename [$net getName]_net
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
