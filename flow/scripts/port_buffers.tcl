# port buffers, on every switching port that PORT_BUFFER_EXCLUDE leaves
# This stands in for the flow's buffer_ports, which buffers every port: at
# the top the front-end inputs and forwarded clocks go straight to the lanes'
# pins, where the lanes buffer them, and the clock ports feed their trees.
# Inputs that nothing reads get no buffer.
set buffers {}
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
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
    -buffer_name port_input_$inputs -net_name port_input_${inputs}_net]
  lappend buffers [list $port [sta::sta_to_db_inst $buffer]]
  incr inputs
}
buffer_ports -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
set outputs 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq $::env(PORT_BUFFER_CELL)} {
      lappend buffers [list $port $inst]
      incr outputs
    }
  }
}

# each buffer starts at its pin, and its port net is kept out of the
# timing-driven placement's remove_buffers, which takes every unprotected
# buffer out (a dont_touch buffer would stop its repair instead)
set core [$block getCoreArea]
foreach item $buffers {
  lassign $item port inst
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set_dont_touch [get_nets [[$port getNet] getName]]
}
puts "port buffers: $inputs inputs, $outputs outputs"
