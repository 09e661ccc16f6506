# hold on input port paths
# repair_timing leaves the registers behind the input ports up to 18 ps short
# of hold in the lane, since it buffers no path that starts at a port. Each
# such register gets a chain of delay buffers ahead of its data pin, one for
# every PORT_HOLD_STEP ps (the cell's delay at SS) by which it misses. The
# margin is kept small, since every buffer here comes out of the setup window.
set margin $::env(PORT_HOLD_MARGIN)
set inserted 0
set endpoints 0
foreach port [all_inputs -no_clocks] {
  if {[string match $::env(PORT_HOLD_EXCLUDE) [get_name $port]]} {
    continue
  }
  foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_property $path endpoint]
    set slack [get_property $path slack]
    set count [expr {int(ceil(($margin - $slack) / $::env(PORT_HOLD_STEP)))}]
    incr endpoints
    for {set step 0} {$step < $count} {incr step} {
      set name port_hold_$::port_hold_count
      incr ::port_hold_count
      insert_buffer -buffer_cell $::env(PORT_HOLD_CELL) -net [get_nets -of_objects $endpoint] \
        -load_pins $endpoint -buffer_name $name -net_name ${name}_net
      incr inserted
    }
  }
}
if {$::env(PORT_HOLD_PARASITICS) ne ""} {
  estimate_parasitics {*}$::env(PORT_HOLD_PARASITICS)
}
puts "port hold: $endpoints endpoints, $inserted buffers"
