# timing ECO on the routed database by threshold-voltage swaps
# The last hold and setup misses are mended against extracted parasitics by
# swapping cells between the LVT, RVT and SLVT flavours of the same cell.
# The flavours share their layout apart from the implant, so no cell moves
# and no wire changes: the routed database only needs a new GDS. The swaps
# are written as a script and applied in a session of their own, since
# extract_parasitics drops the router's patches from the database.
# ECO_SOURCE and ECO_STEM name a later pass's database and files.
source $::env(SCRIPTS_DIR)/load.tcl
set source [expr {[env_var_exists_and_non_empty ECO_SOURCE] ? $::env(ECO_SOURCE) : "5_route_unpatched"}]
set stem [expr {[env_var_exists_and_non_empty ECO_STEM] ? $::env(ECO_STEM) : "5_4"}]
load_design $source.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${stem}_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_eco.spef
}

puts "eco: before"
report_worst_slack -max
report_worst_slack -min

# flavours from slowest to fastest
set flavours {_R _L _SL}

proc flavour_of {master_name} {
  foreach flavour {_SL _L _R} {
    if {[string match *_ASAP7_75t$flavour $master_name]} {
      return $flavour
    }
  }
  return ""
}

# swap one cell a step slower (+1) or faster (-1); the result or ""
proc swap_flavour {inst step} {
  global flavours
  set name [[$inst getMaster] getName]
  set flavour [flavour_of $name]
  if {$flavour eq ""} {
    return ""
  }
  set index [expr {[lsearch $flavours $flavour] - $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set base [string range $name 0 end-[string length $flavour]]
  set master [[ord::get_db] findMaster $base[lindex $flavours $index]]
  if {$master eq "NULL"} {
    return ""
  }
  $inst swapMaster $master
  lappend ::eco_swaps [list [$inst getName] [$master getName]]
  return [$master getName]
}

# A slower cell drives its net with a slower edge: lane-14's pass took a
# BUFx10 on the group buffer's data fan-out from LVT to RVT and left 29 pins
# at up to 357.9 ps against 320. A swap stays only while every pin of the
# nets that the cell drives keeps its slew within ECO_MAX_SLEW ps; the
# same holds for the hold pass's slower cells.
proc cell_slew_ok {cell} {
  set limit [expr {[env_var_exists_and_non_empty ECO_MAX_SLEW] ? $::env(ECO_MAX_SLEW) : 300.0}]
  # clock buffers keep sign-off's sharp clock edges
  set db_inst [sta::sta_to_db_inst $cell]
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set limit [expr {[env_var_exists_and_non_empty ECO_CLOCK_MAX_SLEW] ? $::env(ECO_CLOCK_MAX_SLEW) : 50.0}]
    }
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {![string is double -strict $slew] || $slew > $limit} {
        return 0
      }
    }
  }
  return 1
}

# cells of a path's data part, from the launch register on; the launch
# register (for hold) and the capture register (for setup) come with them
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# the register at a path's start or end, or "" for a port
proc path_register {path end} {
  set pin [get_property $path $end]
  if {[get_property $pin is_port]} {
    return ""
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  return [expr {[[$inst getMaster] isSequential] ? $inst : ""}]
}

# Where ECO_CLOCK_SWAPS is set, an output port's register may take its
# clock earlier: its leaf clock buffer and the one above go a flavour faster
# under the same guards (the other registers on those buffers capture earlier, so
# setup's total and hold's worst slack decide).
proc launch_clock_cells {register} {
  set cells {}
  set iterm [$register findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    if {[llength $cells] == 2} {
      break
    }
    set iterm NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
  }
  return $cells
}

proc endpoint_slack {endpoint side} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay $side] 0]
  return [get_property $path slack]
}

# worst slack and total negative slack of one side, in ps
proc side_figures {side} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
               [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# endpoints are collected first, since a swap invalidates the paths found
proc failing_endpoints {side limit} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 500 -endpoint_path_count 1 -slack_max $limit] {
    lappend endpoints [get_property $path endpoint]
  }
  return $endpoints
}

# A swap stays if it mends its endpoint and the other side keeps its worst
# slack (or the margin) and its total negative slack; otherwise it is undone.
proc try_swap {inst step endpoint side} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set floor [expr {$other eq "min" ? $::env(ECO_HOLD_MARGIN) : 0.0}]
  lassign [side_figures $other] worst tns
  set before [endpoint_slack $endpoint $side]
  set old [[$inst getMaster] getName]
  if {[swap_flavour $inst $step] eq ""} {
    return 0
  }
  lassign [side_figures $other] new_worst new_tns
  set after [endpoint_slack $endpoint $side]
  set slew_ok [expr {$step < 0 || [cell_slew_ok [sta::find_instance [$inst getName]]]}]
  if {$slew_ok && $after > $before + 0.1 && $new_worst >= min($worst, $floor) && $new_tns >= $tns - 0.01} {
    return 1
  }
  $inst swapMaster [[ord::get_db] findMaster $old]
  set ::eco_swaps [lrange $::eco_swaps 0 end-1]
  return 0
}

set ::eco_swaps {}
set swaps 0
set margin $::env(ECO_HOLD_MARGIN)

# port hold buffers first: each last buffer before a port register takes the
# flavour that leaves the larger of its setup and its hold above the port
# hold margin, now on extracted wires (port_hold.tcl)
if {[env_var_exists_and_non_empty PORT_HOLD_CANDIDATES]} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    if {[string match port_hold_* [$inst getName]]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  set ::port_hold_tune_only 1
  set ::port_hold_flavours_only 1
  set ::env(PORT_HOLD_PARASITICS) ""
  source $::env(FLOW_SCRIPTS)/port_hold.tcl
  set ::port_hold_tune_only 0
  set ::port_hold_flavours_only 0
  dict for {name master} $masters {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
      lappend ::eco_swaps [list $name $now]
      incr swaps
    }
  }
  puts "eco: port hold buffers"
  report_worst_slack -max
  report_worst_slack -min
}
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  set changed 0

  # hold: slower cells, the launch register first
  foreach endpoint [failing_endpoints min $margin] {
    set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
    set launch [path_register $path startpoint]
    foreach inst [concat [expr {$launch eq "" ? {} : [list $launch]}] [path_cells $path]] {
      if {[try_swap $inst 1 $endpoint min]} {
        incr swaps
        incr changed
        break
      }
    }
  }

  # setup: faster cells, the capture register (its setup time) last; the
  # flow's slack on port paths reads up to 11 ps over sign-off's, so setup is
  # mended to ECO_SETUP_MARGIN ps
  foreach endpoint [failing_endpoints max $::env(ECO_SETUP_MARGIN)] {
    set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
    set capture [path_register $path endpoint]
    set launch [path_register $path startpoint]
    set clock_cells [expr {$capture eq "" && $launch ne "" && [get_property $path slack] < $::env(ECO_SETUP_MARGIN)
                           && [env_var_exists_and_non_empty ECO_CLOCK_SWAPS] ? [launch_clock_cells $launch] : {}}]
    set mended 0
    foreach inst [concat [path_cells $path] [expr {$capture eq "" ? {} : [list $capture]}] $clock_cells] {
      if {[try_swap $inst -1 $endpoint max]} {
        incr swaps
        incr changed
        set mended 1
        break
      }
    }
    # then a failing port register's clock buffers a flavour slower, from
    # its leaf up, where ECO_CLOCK_SWAPS is set and not 'launch': a port register
    # whose clock comes early has no data cell left to swap
    if {!$mended && $capture ne "" && [env_var_exists_and_non_empty ECO_CLOCK_SWAPS] && $::env(ECO_CLOCK_SWAPS) ne "launch"
        && [get_property [get_property $path startpoint] is_port] && [get_property $path slack] < 0} {
      foreach inst [launch_clock_cells $capture] {
        if {[try_swap $inst 1 $endpoint max]} {
          incr swaps
          incr changed
          break
        }
      }
    }
  }

  puts "eco: round $round, $changed swaps"
  if {$changed == 0} {
    break
  }
}

# slew: a pin over ECO_MAX_SLEW ps at either corner gets its driver one
# flavour faster (a sharper edge from the same footprint), while hold keeps
# its worst slack (or the margin) and setup its worst slack and total. lane-15
# left 13 pins at FF and 3 at TT over sign-off's 320 ps after the flow.
proc slew_limit {} {
  return [expr {[env_var_exists_and_non_empty ECO_MAX_SLEW] ? $::env(ECO_MAX_SLEW) : 300.0}]
}
proc slow_pins {} {
  set pins {}
  foreach net [get_nets -hierarchical *] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {[string is double -strict $slew] && $slew > [slew_limit]} {
        lappend pins $load
      }
    }
  }
  return $pins
}
set slew_swaps 0
set slew_pins [slow_pins]
puts "eco: [llength $slew_pins] pins over [slew_limit] ps of slew"
foreach load $slew_pins {
  if {[get_property $load slew_max] <= [slew_limit]} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[[$inst getMaster] isSequential]} {
    continue
  }
  while {[get_property $load slew_max] > [slew_limit]} {
    lassign [side_figures min] worst_hold hold_tns
    lassign [side_figures max] worst_setup setup_tns
    set before [get_property $load slew_max]
    set old [[$inst getMaster] getName]
    if {[swap_flavour $inst -1] eq ""} {
      break
    }
    lassign [side_figures min] new_hold new_hold_tns
    lassign [side_figures max] new_setup new_setup_tns
    if {[get_property $load slew_max] < $before && $new_hold >= min($worst_hold, $margin)
        && $new_setup >= min($worst_setup, 0.0) && $new_setup_tns >= $setup_tns - 0.01} {
      incr swaps
      incr slew_swaps
    } else {
      $inst swapMaster [[ord::get_db] findMaster $old]
      set ::eco_swaps [lrange $::eco_swaps 0 end-1]
      break
    }
  }
}
puts "eco: $slew_swaps swaps for slew, [llength [slow_pins]] pins left over [slew_limit] ps"

# capture register against its clock's mean arrival
# The capture flops hang on a tap of their own (capture_tap.tcl), held under
# the specification's capture insertion. The clock's other tree cells are
# swapped faster and then the tap's delay cells slower, one at a time in the
# order of ECO_CAPTURE_CELLS, until the flops lie within ECO_CAPTURE_SKEW of the mean
# arrival of all registers of the clock, or reach ECO_CAPTURE_MAX.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

if {[env_var_exists_and_non_empty ECO_CAPTURE_CELLS]} {
  set block [ord::get_db_block]
  set tap [$block findNet $::env(ECO_CAPTURE_NET)]
  set capture_pins {}
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend capture_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set clock_pins [all_registers -clock $::env(ECO_CAPTURE_CLOCK) -clock_pins]
  set cells {}
  foreach pattern $::env(ECO_CAPTURE_CELLS) {
    lappend cells {*}[lsort -dictionary [lmap inst [$block getInsts] {
      expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}
    }]]
  }
  set capture [mean_arrival $capture_pins]
  set mean [mean_arrival $clock_pins]
  puts [format "eco: capture %.1f ps, mean of %d %s registers %.1f ps, %d delay cells" \
    $capture [llength $clock_pins] $::env(ECO_CAPTURE_CLOCK) $mean [llength $cells]]

  # first the rest of the clock's tree one flavour faster, from its root
  # down, which brings the mean towards the capture register; a swap stays
  # if hold keeps its worst slack (or the margin) and setup its total
  set nets [list [[$block findBTerm $::env(ECO_CAPTURE_CLOCK)] getNet]]
  while {[llength $nets] > 0 && $mean - $capture > $::env(ECO_CAPTURE_SKEW)} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]
            || [lsearch -exact $cells [$inst getName]] >= 0} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
        if {$mean - $capture <= $::env(ECO_CAPTURE_SKEW)} {
          continue
        }
        lassign [side_figures min] worst_hold hold_tns
        lassign [side_figures max] worst_setup setup_tns
        set old [[$inst getMaster] getName]
        if {[swap_flavour $inst -1] eq ""} {
          continue
        }
        lassign [side_figures min] new_hold new_hold_tns
        lassign [side_figures max] new_setup new_setup_tns
        set new_mean [mean_arrival $clock_pins]
        if {$new_mean < $mean && $new_hold >= min($worst_hold, $margin) && $new_hold_tns >= $hold_tns - 0.01
            && $new_setup >= min($worst_setup, 0.0) && $new_setup_tns >= $setup_tns - 0.01} {
          incr swaps
          set mean $new_mean
          set capture [mean_arrival $capture_pins]
          puts [format "eco: %s to %s, capture %.1f ps, mean %.1f ps" [$inst getName] [[$inst getMaster] getName] $capture $mean]
        } else {
          $inst swapMaster [[ord::get_db] findMaster $old]
          set ::eco_swaps [lrange $::eco_swaps 0 end-1]
        }
      }
    }
    set nets [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $next]
  }

  # then the capture tap's delay cells slower
  foreach name $cells {
    if {$mean - $capture <= $::env(ECO_CAPTURE_SKEW)} {
      break
    }
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    if {[swap_flavour $inst 1] eq ""} {
      continue
    }
    if {[mean_arrival $capture_pins] > $::env(ECO_CAPTURE_MAX)} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      set ::eco_swaps [lrange $::eco_swaps 0 end-1]
      continue
    }
    incr swaps
    set capture [mean_arrival $capture_pins]
    set mean [mean_arrival $clock_pins]
    puts [format "eco: %s to %s, capture %.1f ps, mean %.1f ps" $name [[$inst getMaster] getName] $capture $mean]
  }

  # last, each capture flop's data: the middle of its rising and falling
  # pin-to-D delays may lie at most ECO_CAPTURE_MATCH ps below the flop's
  # clock insertion less CAPTURE_DATA_OFFSET, the delay that the top adds to
  # the data and not to fwd_clk, so the data path's cells are swapped slower
  # while setup keeps its worst slack and its total negative slack
  proc data_delay {data_pin start} {
    return [expr {([get_property $data_pin arrival_max_rise] + [get_property $data_pin arrival_max_fall]) / 2.0
                  - ([get_property $start arrival_max_rise] + [get_property $start arrival_max_fall]) / 2.0}]
  }
  proc data_gap {clock_pin data_pin start} {
    return [expr {[get_property $clock_pin arrival_max_rise] - $::env(CAPTURE_DATA_OFFSET)
                  - [data_delay $data_pin $start]}]
  }
  set slowed 0
  foreach clock_pin $capture_pins {
    set flop [get_property $clock_pin full_name]
    set flop [string range $flop 0 [expr {[string last / $flop] - 1}]]
    set data_pin [get_pins $flop/D]
    set path [lindex [find_timing_paths -to $data_pin -path_delay max] 0]
    set start [get_property $path startpoint]
    foreach inst [path_cells $path] {
      set gap [data_gap $clock_pin $data_pin $start]
      if {$gap <= $::env(ECO_CAPTURE_MATCH)} {
        break
      }
      lassign [side_figures max] worst_setup setup_tns
      set old [[$inst getMaster] getName]
      if {[swap_flavour $inst 1] eq ""} {
        continue
      }
      lassign [side_figures max] new_setup new_setup_tns
      set new_gap [data_gap $clock_pin $data_pin $start]
      if {$new_gap < $gap && $new_setup >= min($worst_setup, 0.0) && $new_setup_tns >= $setup_tns - 0.01} {
        incr swaps
        incr slowed
      } else {
        $inst swapMaster [[ord::get_db] findMaster $old]
        set ::eco_swaps [lrange $::eco_swaps 0 end-1]
      }
    }
  }
  set low 1e9
  set high -1e9
  foreach clock_pin $capture_pins {
    set flop [get_property $clock_pin full_name]
    set flop [string range $flop 0 [expr {[string last / $flop] - 1}]]
    set data_pin [get_pins $flop/D]
    set path [lindex [find_timing_paths -to $data_pin -path_delay max] 0]
    set gap [data_gap $clock_pin $data_pin [get_property $path startpoint]]
    set low [expr {min($low, $gap)}]
    set high [expr {max($high, $gap)}]
  }
  puts [format "eco: %d capture data cells slower; data middle %.1f to %.1f ps below the clock less %s ps" \
    $slowed $low $high $::env(CAPTURE_DATA_OFFSET)]
}

# leakage: logic off the critical paths a flavour slower
# At the slow corner an SLVT cell leaks about four times an LVT one, and SLVT
# cells gave three quarters of a lane's leakage (lane-13). A cell goes one
# flavour slower, SLVT to LVT and then LVT to RVT, if the worst setup slack
# through it stays at least ECO_LEAKAGE_SLACK ps; registers, clock gates and
# clock tree cells keep theirs.
proc cell_setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {[env_var_exists_and_non_empty ECO_LEAKAGE_SLACK]} {
  puts "eco: leakage before"
  report_power -corner slow
  set recovered 0
  foreach from {_SL _L} {
    foreach cell [get_cells *] {
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {[flavour_of [$master getName]] ne $from || [$master isSequential] || [$master getType] ne "CORE"} {
        continue
      }
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock || [cell_setup_slack $cell] < $::env(ECO_LEAKAGE_SLACK) + 10.0} {
        continue
      }
      set old [$master getName]
      swap_flavour $inst 1
      if {[cell_setup_slack $cell] >= $::env(ECO_LEAKAGE_SLACK) && [cell_slew_ok $cell]} {
        incr recovered
      } else {
        $inst swapMaster [[ord::get_db] findMaster $old]
        set ::eco_swaps [lrange $::eco_swaps 0 end-1]
      }
    }
  }
  puts "eco: $recovered cells a flavour slower for leakage"
  puts "eco: leakage after"
  report_power -corner slow
}

puts "eco: $swaps threshold-voltage swaps"
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns

set file [open $::env(RESULTS_DIR)/${stem}_eco_swaps.tcl w]
puts $file "# generated by flow/scripts/eco_timing.tcl"
foreach swap $::eco_swaps {
  puts $file [list eco_swap {*}$swap]
}
close $file
