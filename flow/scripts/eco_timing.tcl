# timing ECO on the routed database by threshold-voltage swaps
# The last hold and setup misses are mended against extracted parasitics by
# swapping cells between the LVT, RVT and SLVT flavours of the same cell.
# The flavours share their layout apart from the implant, so no cell moves
# and no wire changes: the routed database only needs a new GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_unpatched.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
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
  return [$master getName]
}

# cells of a path's data part, from the launch register on
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential]} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

proc output_slack {inst side} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      return [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    }
  }
  return 0
}

# endpoints are collected first, since a swap invalidates the paths found
proc failing_endpoints {side limit} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 500 -endpoint_path_count 1 -slack_max $limit] {
    lappend endpoints [get_property $path endpoint]
  }
  return $endpoints
}

set swaps 0
set margin $::env(ECO_HOLD_MARGIN)
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  set changed 0

  # hold: slower cells where setup has room
  foreach endpoint [failing_endpoints min $margin] {
    set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
    foreach inst [path_cells $path] {
      if {[output_slack $inst max] > $::env(ECO_SETUP_ROOM)} {
        if {[swap_flavour $inst 1] ne ""} {
          incr swaps
          incr changed
          break
        }
      }
    }
  }

  # setup: faster cells where hold has room
  foreach endpoint [failing_endpoints max 0] {
    set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
    foreach inst [path_cells $path] {
      if {[output_slack $inst min] > $::env(ECO_HOLD_ROOM)} {
        if {[swap_flavour $inst -1] ne ""} {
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

puts "eco: $swaps threshold-voltage swaps"
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
