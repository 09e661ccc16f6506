# timing view of one corner, and the abstract
# Each corner is written in a session of its own: with several loaded, every
# view gets the slow corner's clock-to-output. The constraints are read with
# TIMING_VIEWS set, so the ports' driving cell stays out of the arcs.
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)

# an early view for the top's placement may come from the global route
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
read_db $results/$source.odb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  source $sdc
}
if {$source eq "6_final"} {
  read_spef $results/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

# the top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

set views $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# mean core_clk arrival at the registers, which the top's tree matches
if {$corner eq "slow"} {
  set_propagated_clock [all_clocks]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set file [open $views/$::env(DESIGN_NAME)_clock_mean.txt w]
  puts $file [format %.1f [expr {$sum / $count}]]
  close $file
}
