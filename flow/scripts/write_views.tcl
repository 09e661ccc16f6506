# timing views of one corner, and the abstract
# Each corner is written in a session of its own: with several loaded, every
# view gets the slow corner's clock-to-output. The constraints are read with
# TIMING_VIEWS set, so the ports' driving cell stays out of the arcs.
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set shift_file $views/$::env(DESIGN_NAME)_${corner}_shift.arcs

# scan ports in shift mode
# The flow's constraints leave the scan ports without setup arcs, so a
# session of the same corner in shift mode writes their check arcs first,
# and this one merges them into its views.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "flow"}]
if {$mode eq "shift"} {
  set ::env(SDC_MODE) shift
} else {
  unset -nocomplain ::env(SDC_MODE)
  file delete $shift_file
  exec env VIEW_MODE=shift openroad -exit -no_init -no_splash -threads [thread_count] [info script] >@ stdout 2>@ stderr
}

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
if {$mode eq "shift"} {
  # OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
  # which would leave every chain untimed, so scan_en is left free at the
  # shift period. That times its own setup to the scan flops and gates too.
  unset_case_analysis [get_ports scan_en]
}
if {$source eq "6_final"} {
  set spef $results/6_final.spef
} else {
  # With the parasitics that estimate_parasitics keeps, write_timing_model's
  # output tables ignored the SDC load and came out 20 ps high on live_out at
  # SS, so the estimate is written to a SPEF file and read back.
  set spef $results/${source}_views.spef
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing -spef_file $spef
}
read_spef $spef
set_propagated_clock [all_clocks]

# the top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

if {$mode eq "shift"} {
  set model_file $views/$::env(DESIGN_NAME)_${corner}_shift.lib
  write_timing_model -library_name $::env(DESIGN_NAME)_${corner}_shift -cell_name $::env(DESIGN_NAME) $model_file
  source [file join [file dirname [info script]] view_arcs.tcl]
  view_arcs::shift_arcs [get_scenes] $model_file $shift_file [get_ports {scan_en scan_in*}] scan_en
  file delete $model_file
  exit
}

set lib_file $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $lib_file

# Each output pin's max_capacitance is the load that the block's SDC gives
# it, so that the parent's repair and its sign-off hold the net at the top
# to the figure the block was closed with (top-16 left lane 3's
# stat_corrected net at 43.5 fF against the lane's 41).
set loads {}
foreach port [all_outputs] {
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  if {$load > 0} {
    dict set loads [get_name $port] $load
  }
}
set file [open $lib_file]
set lines [split [read $file] \n]
close $file
set out {}
set pin ""
set added 0
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^(\s*)direction\s*:\s*output\s*;} $line -> indent]} {
    if {[dict exists $loads $pin]} {
      lappend out [format "%smax_capacitance : %.4f;" $indent [dict get $loads $pin]]
      incr added
    }
    set pin ""
  }
}
if {$added != [dict size $loads]} {
  error "views: max_capacitance on $added output pins of [dict size $loads] with a load"
}
set file [open $lib_file w]
puts -nonewline $file [join $out \n]
close $file
puts "views: max_capacitance on $added output pins"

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

# derate shares and the early view
# This takes the derates off the session, so it comes after the clock mean.
# write_timing_model has taken the parasitics off the port nets, and the
# output tables are set to the arrivals with them, so they are read again.
read_spef $spef
source [file join [file dirname [info script]] view_arcs.tcl]
set early_file $views/$::env(DESIGN_NAME)_${corner}_early.lib
view_arcs::finish [get_scenes] $lib_file $early_file $loads $shift_file
