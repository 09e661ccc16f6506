# port buffers, on every switching port that PORT_BUFFER_EXCLUDE leaves
# This stands in for the flow's buffer_ports, which buffers every port: at
# the top the front-end inputs and forwarded clocks go straight to the lanes'
# pins, where the lanes buffer them, and the clock ports feed their trees.
# Inputs that nothing reads get no buffer.
set block [ord::get_db_block]
set inputs 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} {
    continue
  }
  set excluded 0
  foreach pattern $::env(PORT_BUFFER_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  set net [$port getNet]
  if {$excluded || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
    -buffer_name port_input_$inputs -net_name port_input_${inputs}_net
  incr inputs
}
puts "port buffers: $inputs inputs"
buffer_ports -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
