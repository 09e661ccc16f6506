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
set capture [lsort -unique $capture]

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
set nets [lsort -unique $old_nets]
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
  set nets [lsort -unique $next]
}
puts "capture tap: $removed tree buffers without loads removed"
