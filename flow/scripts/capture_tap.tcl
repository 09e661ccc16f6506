# capture register on a tap of its own
# The tree builder balances the capture flops with the FIFO's write side, far
# from the pin. They are moved to one buffer fed straight from the port net,
# which keeps their insertion close to the data pins' own delay.
set block [ord::get_db_block]
set clock_port [$block findBTerm $::env(CAPTURE_CLOCK)]
set port_net [$clock_port getNet]

set capture {}
foreach port [$block getBTerms] {
  if {![string match $::env(CAPTURE_INPUTS) [$port getName]]} {
    continue
  }
  # through the port buffer, if any
  set nets [list [$port getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend capture $inst
        } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
}
if {[llength $capture] == 0} {
  error "capture tap: no flop behind $::env(CAPTURE_INPUTS)"
}
set capture [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $capture]

set sum_x 0
set sum_y 0
foreach flop $capture {
  set box [$flop getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}

set master [[ord::get_db] findMaster $::env(CAPTURE_BUFFER)]
set buffer [odb::dbInst_create $block $master capture_clock_buffer]
set tap [odb::dbNet_create $block capture_clock]
$tap setSigType CLOCK
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $tap
$buffer setLocation [expr {$sum_x / [llength $capture]}] [expr {$sum_y / [llength $capture]}]
$buffer setPlacementStatus PLACED

set old_nets {}
foreach flop $capture {
  foreach iterm [$flop getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect $tap
    }
  }
}
puts "capture tap: [llength $capture] flops on $::env(CAPTURE_BUFFER) from [$clock_port getName]"

# tree buffers left without loads
set removed 0
set nets [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $old_nets]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    if {[$net getBTerms] ne "" || [llength [$net getITerms]] != 1} {
      continue
    }
    if {![[lindex [$net getITerms] 0] isOutputSignal]} {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend next $input_net
    incr removed
  }
  set nets [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $next]
}
puts "capture tap: $removed tree buffers without loads removed"

# insertion to the capture register
# The capture flops are port registers of fwd_clk, so they must sit near the
# mean arrival of the FIFO's write side: the tap is delayed up to
# CAPTURE_INSERTION, below the 150 ps that the specification allows.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster $::env(CAPTURE_DELAY_CELL)]
set clock_pins {}
foreach flop $capture {
  lappend clock_pins [get_pins [$flop getName]/CLK]
}

proc capture_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set mean [capture_mean $clock_pins]
set before $mean
set delays 0
while {$mean < $::env(CAPTURE_INSERTION) && $delays < 20} {
  set delay [odb::dbInst_create $block $delay_master capture_clock_delay_$delays]
  set delay_net [odb::dbNet_create $block capture_clock_delay_${delays}_out]
  $delay_net setSigType CLOCK
  [$delay findITerm A] connect $port_net
  [$delay findITerm Y] connect $delay_net
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $delay_net
  set port_net $delay_net
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  incr delays
  estimate_parasitics -placement
  set mean [capture_mean $clock_pins]
}
puts [format "capture tap: insertion %.1f to %.1f ps with %d delay cells" $before $mean $delays]

# data matched to the clock
# Each data path from its pin to its capture flop gets delay buffers until the
# middle of its rising and falling delays lies within half a buffer's delay of
# the clock's insertion at that flop less CAPTURE_DATA_OFFSET: the top's
# front-end port buffer and wires add that to the data and nothing to fwd_clk,
# and the project's capture check counts both edges from the top's pins.
set added 0
foreach flop $capture pin $clock_pins {
  set data_pin [get_pins [$flop getName]/D]
  set clock_arrival [get_property $pin arrival_max_rise]
  set path [lindex [find_timing_paths -to $data_pin -path_delay max] 0]
  set start [get_property $path startpoint]
  set data_delay [expr {([get_property $data_pin arrival_max_rise] + [get_property $data_pin arrival_max_fall]) / 2.0
                        - ([get_property $start arrival_max_rise] + [get_property $start arrival_max_fall]) / 2.0}]
  set count [expr {int(round(($clock_arrival - $::env(CAPTURE_DATA_OFFSET) - $data_delay) / $::env(CAPTURE_DATA_STEP)))}]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $::env(CAPTURE_DATA_CELL) -net [get_nets -of_objects $data_pin] \
      -load_pins $data_pin -buffer_name capture_data_delay_$added -net_name capture_data_delay_$added
    incr added
  }
}
estimate_parasitics -placement
puts "capture tap: $added data delay buffers"
