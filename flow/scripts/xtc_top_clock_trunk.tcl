# core_clk trunk to the lanes, and the register tree behind a delay
# The lanes' registers sit LANE_CLOCK_MEAN behind their clock pin. The pins
# get a short balanced trunk from the port, and the top's register tree is
# delayed at its root until its mean arrival meets the lanes'.
set block [ord::get_db_block]
set port_net [$block findNet $::env(TRUNK_CLOCK)]
set ::trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(TRUNK_DELAY_CELL)]
set core [$block getCoreArea]

proc new_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}

# register tree behind the delay chain
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots $iterm
  }
}
lassign [pin_xy [lindex $roots 0]] root_x root_y
set ::tree_delay_count 0
set chain_head [new_buffer tree_delay_0 $delay_master $root_x $root_y]
[$chain_head findITerm A] connect $port_net
foreach iterm $roots {
  $iterm disconnect
  $iterm connect [[$chain_head findITerm Y] getNet]
}

# lane trunk
# a binary tree over the lanes from west to east, each node at the mean x of
# its pins, descending from the port to just above the lane pins
set lane_pins {}
foreach {inst_name pin_name} $::detached_clock_pins {
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] eq $::env(TRUNK_BLOCK)} {
    set iterm [$inst findITerm $pin_name]
    lappend lane_pins [concat [list $iterm] [pin_xy $iterm]]
  }
}
set lane_pins [lsort -integer -index 1 $lane_pins]
set port_box [[lindex [[$block findBTerm $::env(TRUNK_CLOCK)] getBPins] 0] getBBox]
set ::trunk_top [expr {[$port_box yMin] - 4000}]
set ::trunk_bottom [expr {[lindex $lane_pins 0 2] + 4000}]
set ::depth_count [expr {int(ceil(log([llength $lane_pins]) / log(2)))}]

# repeaters every TRUNK_SEGMENT along the path from parent to node, down first
proc trunk_repeaters {name parent_net from_x from_y to_x to_y} {
  set segment [expr {int($::env(TRUNK_SEGMENT) * 1000)}]
  set down [expr {abs($from_y - $to_y)}]
  set across [expr {abs($from_x - $to_x)}]
  set count [expr {int(ceil(double($down + $across) / $segment)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {($down + $across) * $index / ($count + 1)}]
    if {$distance <= $down} {
      set x $from_x
      set y [expr {$from_y + ($to_y > $from_y ? $distance : -$distance)}]
    } else {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($distance - $down)}]
      set y $to_y
    }
    set repeater [new_buffer ${name}_repeater_$index $::trunk_master $x $y]
    [$repeater findITerm A] connect $parent_net
    set parent_net [[$repeater findITerm Y] getNet]
  }
  return $parent_net
}

proc trunk_node {name pins depth parent_net parent_x parent_y} {
  set sum 0
  foreach pin $pins {
    incr sum [lindex $pin 1]
  }
  set x [expr {$sum / [llength $pins]}]
  set y [expr {$::trunk_top - ($::trunk_top - $::trunk_bottom) * $depth / max(1, $::depth_count)}]
  set parent_net [trunk_repeaters $name $parent_net $parent_x $parent_y $x $y]
  set node [new_buffer $name $::trunk_master $x $y]
  [$node findITerm A] connect $parent_net
  set out [[$node findITerm Y] getNet]
  if {[llength $pins] == 1} {
    [lindex $pins 0 0] connect $out
    return
  }
  set half [expr {[llength $pins] / 2}]
  trunk_node ${name}_0 [lrange $pins 0 [expr {$half - 1}]] [expr {$depth + 1}] $out $x $y
  trunk_node ${name}_1 [lrange $pins $half end] [expr {$depth + 1}] $out $x $y
}
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
trunk_node lane_trunk $lane_pins 0 $port_net $port_x [$port_box yMin]

# wide leaves split
# The tree builder hung the 44 ungated output registers along the north edge
# on four leaf nets up to 100 um long (top-14 and the first trial of top-15,
# whatever the clustering settings), and 26 of their clock pins read up to
# 96.7 ps of slew at TT against 60. Each leaf net whose register sinks spread
# over more than LEAF_SPAN um from west to east keeps the group of sinks
# nearest its driver; every other group gets a copy of the driver at its
# middle, so that the tree keeps its depth.
# Each copy is fed by a twin of the leaf's own driver, placed beside that
# driver and fed from its input. Fed from the leaf's input net, the copies'
# 60 to 90 um of wire hung on that net put their registers 25 ps behind the
# parent leaf at global route, and the output registers there 39.6 ps off the
# top's mean at sign-off (top-16).
proc split_wide_leaf {net span} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set leaf [$driver getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    return 0
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    # register clock pins, and the tree builder's dummy loads
    set master [[$iterm getInst] getMaster]
    if {[string match clkload* [[$iterm getInst] getName]]} {
      # a dummy load goes with the sinks around it
    } elseif {![$master isSequential] || [$master isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
    lappend sinks [concat [list $iterm] [pin_xy $iterm]]
  }
  if {[llength $sinks] < 2} {
    return 0
  }
  set sinks [lsort -integer -index 1 $sinks]
  if {[lindex $sinks end 1] - [lindex $sinks 0 1] <= $span} {
    return 0
  }
  set groups {}
  set group {}
  foreach sink $sinks {
    if {[llength $group] > 0 && [lindex $sink 1] - [lindex $group 0 1] > $span} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  lassign [pin_xy [$leaf findITerm Y]] leaf_x leaf_y
  set keep 0
  set best -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach sink [lindex $groups $index] {
      set distance [expr {abs([lindex $sink 1] - $leaf_x) + abs([lindex $sink 2] - $leaf_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set keep $index
      }
    }
  }
  set input [[$leaf findITerm A] getNet]
  set copies 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $keep} {
      continue
    }
    set group [lindex $groups $index]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set copy [new_buffer [$leaf getName]_split_$index [$leaf getMaster] \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set parent [[$input getFirstOutput] getInst]
    if {[string match BUF* [[$parent getMaster] getName]]} {
      lassign [pin_xy [$parent findITerm Y]] parent_x parent_y
      set feeder [new_buffer [$copy getName]_feed [$parent getMaster] $parent_x $parent_y]
      [$feeder findITerm A] connect [[$parent findITerm A] getNet]
      [$copy findITerm A] connect [[$feeder findITerm Y] getNet]
    } else {
      [$copy findITerm A] connect $input
    }
    dict set ::split_input [$copy getName] $input
    set out [[$copy findITerm Y] getNet]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $out
    }
    incr copies
  }
  return $copies
}
set ::split_input [dict create]
set split_nets 0
set split_copies 0
foreach net [$block getNets] {
  set copies [split_wide_leaf $net [expr {$::env(LEAF_SPAN) * 1000}]]
  if {$copies > 0} {
    incr split_nets
    incr split_copies $copies
    puts "leaf [$net getName] split: $copies copies of its driver"
  }
}
puts "wide leaves: $split_nets nets split with $split_copies driver copies"

# SRAM clock pins on a leaf of their own
# Each SRAM gets a copy of the leaf buffer that drives the nearest register
# whose clock no gate stops, fed from the same net and placed at the SRAM, so
# that the SRAM is clocked with its neighbours and the leaf keeps its slew.
# Beside a split copy the SRAM copy takes the net that fed the split leaf, so
# that the copy's twin driver carries no SRAM wire.
# The RTL clocks the SRAMs from core_clk itself: on a copy of a gated
# delay-line leaf (top-14) the SRAMs' clock pins differed from the RTL's.
proc clock_gated {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || [$net getName] eq $::env(TRUNK_CLOCK)} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        set input [$other getNet]
      }
    }
    set net $input
  }
  return 1
}
set sram_pins [dict create]
foreach {inst_name pin_name} $::detached_clock_pins {
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] ne $::env(TRUNK_BLOCK)} {
    dict lappend sram_pins $inst_name $pin_name
  }
}
dict for {inst_name pin_names} $sram_pins {
  set inst [$block findInst $inst_name]
  lassign [pin_xy [$inst findITerm [lindex $pin_names 0]]] x y
  set best ""
  set best_distance 0
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$other findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    lassign [pin_xy $clock_pin] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {($best eq "" || $distance < $best_distance) && ![clock_gated $clock_pin]} {
      set best $clock_pin
      set best_distance $distance
    }
  }
  set leaf [[[$best getNet] getFirstOutput] getInst]
  set copy [new_buffer ${inst_name}_clock [$leaf getMaster] $x $y]
  set feed [[$leaf findITerm A] getNet]
  if {[dict exists $::split_input [$leaf getName]]} {
    set feed [dict get $::split_input [$leaf getName]]
  }
  [$copy findITerm A] connect $feed
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect [[$copy findITerm Y] getNet]
  }
  puts [format "clock pins of %s on a copy of leaf %s, %.1f um from %s" $inst_name \
    [$leaf getName] [expr {$best_distance / 1000.0}] [[$best getInst] getName]]
}

# delay the register tree to the lanes' registers
proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lane_sum 0.0
foreach pin $lane_pins {
  set iterm [lindex $pin 0]
  set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  set lane_sum [expr {$lane_sum + $arrival}]
  puts [format "lane clock pin %s: %.1f ps" [[$iterm getInst] getName] $arrival]
}
set target [expr {$lane_sum / [llength $lane_pins] + $::env(LANE_CLOCK_MEAN)}]

set mean [register_mean $::env(TRUNK_CLOCK)]
set before $mean
while {$mean < $target - $::env(TRUNK_TOLERANCE) && $::tree_delay_count < 40} {
  incr ::tree_delay_count
  lassign [pin_xy [$chain_head findITerm A]] x y
  set head [new_buffer tree_delay_$::tree_delay_count $delay_master $x $y]
  [$chain_head findITerm A] disconnect
  [$chain_head findITerm A] connect [[$head findITerm Y] getNet]
  [$head findITerm A] connect $port_net
  set chain_head $head
  estimate_parasitics -placement
  set mean [register_mean $::env(TRUNK_CLOCK)]
}
puts [format "register tree: mean arrival %.1f to %.1f ps against %.1f, %d delay cells" \
  $before $mean $target [expr {$::tree_delay_count + 1}]]
