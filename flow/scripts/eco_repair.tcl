# repair ECO on the routed database
# After the threshold-voltage swaps, the slew, capacitance, setup and hold
# misses that remain against the extracted parasitics are repaired by the
# resizer: buffers are added and cells resized, only new and resized cells
# move, and only the nets whose pins changed or moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
# a second repair reads the parasitics of the last round of swaps
set spef [expr {[env_var_exists_and_non_empty ECO_REPAIR_SPEF] ? $::env(ECO_REPAIR_SPEF) : "5_4_eco.spef"}]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$spef
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_report {when} {
  puts "eco repair: $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
eco_report before

set block [ord::get_db_block]

# cells as they were, by name: master and location
array set was {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set was([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# port registers near their clock's mean arrival
# A register on a port path whose clock pin lies more than ECO_PORT_SKEW ps
# from the mean arrival of its clock's flip-flops moves to the clock net of
# the nearest flip-flop of that clock whose arrival lies within half that,
# if it stands within ECO_PORT_DISTANCE um.
# The tree builder can leave a port register on a leaf buffer far from its
# driver (top-9: fec_data[4] 68 ps late on a leaf 129 um from its driver,
# while its neighbours 21 um away were on time).
proc register_of {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  return [expr {[[$inst getMaster] isSequential] ? $inst : ""}]
}
set ::eco_nets {}

# the clock gate (or clock port) above a clock net, through buffers, with
# the count of inverters on the way: a register may only move to a net
# under the same gate, or it would load when another enable says
proc clock_source_of {net} {
  if {[info exists ::clock_source($net)]} {
    return $::clock_source($net)
  }
  set start $net
  set inversions 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set source "port [$net getName] $inversions"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      set source "[$inst getName] $inversions"
      break
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      set source "[$inst getName] $inversions"
      break
    }
    set net $input
  }
  set ::clock_source($start) $source
  return $source
}
if {[env_var_exists_and_non_empty ECO_PORT_SKEW]} {
  foreach clock_name $::env(ECO_PORT_CLOCKS) {
    set clock_pins [all_registers -clock $clock_name -clock_pins -edge_triggered]
    set arrival {}
    set sum 0.0
    foreach pin $clock_pins {
      # the level's own flip-flops: macros' and blocks' clock pins are not counted
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set value [get_property $pin arrival_max_rise]
      dict set arrival [[$iterm getInst] getName] $value
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [dict size $arrival]}]
    # the last register before each output and the first after each input
    set port_registers {}
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -unique_paths_to_endpoint \
                    -group_path_count 100000 -endpoint_path_count 1000] {
      set pin [get_property $path startpoint]
      if {![get_property $pin is_port] && [register_of $pin] ne ""} {
        lappend port_registers [register_of $pin]
      }
    }
    foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port] && [register_of $pin] ne ""} {
        lappend port_registers [register_of $pin]
      }
    }
    set moved 0
    foreach register [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $port_registers] {
      set name [$register getName]
      if {![dict exists $arrival $name] || abs([dict get $arrival $name] - $mean) <= $::env(ECO_PORT_SKEW)} {
        continue
      }
      lassign [$register getLocation] x y
      set best ""
      set best_distance 1e18
      dict for {other value} $arrival {
        if {abs($value - $mean) > $::env(ECO_PORT_SKEW) / 2.0 || $other eq $name} {
          continue
        }
        set other_inst [$block findInst $other]
        if {[clock_source_of [[$other_inst findITerm CLK] getNet]] ne [clock_source_of [[$register findITerm CLK] getNet]]} {
          continue
        }
        lassign [$other_inst getLocation] ox oy
        set distance [expr {hypot($ox - $x, $oy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $other_inst
        }
      }
      if {$best eq "" || $best_distance > $::env(ECO_PORT_DISTANCE) * [$block getDbUnitsPerMicron]} {
        continue
      }
      set iterm [$register findITerm CLK]
      set target [[$best findITerm CLK] getNet]
      puts [format "eco repair: %s clock %.1f ps against the mean %.1f ps moves to %s, %.1f um away" \
        [$register getName] [dict get $arrival $name] $mean [$target getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      lappend ::eco_nets [$iterm getNet] $target
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
    puts "eco repair: $moved $clock_name port registers moved to another clock net"
  }
}

# port windows: hold buffers and port buffers centred between setup and
# hold, where ECO_WINDOW_RANGE is set (eco_port_window.tcl)
if {[env_var_exists_and_non_empty ECO_WINDOW_RANGE]} {
  source $::env(FLOW_SCRIPTS)/eco_port_window.tcl
}

# ECO_REPAIR_DRY stops here, after the port-register moves are reported
if {[env_var_exists_and_non_empty ECO_REPAIR_DRY]} {
  exit
}

# Margins are in the libraries' unit, ps. Builds up to top-16 passed the hold
# margin as ECO_REPAIR_HOLD_MARGIN / 1000, so that their hold repair ran at
# 0.02 ps where 20 was meant.
# ECO_REPAIR_STEPS names the resizer's steps (default: design setup hold).
set steps [expr {[env_var_exists_and_non_empty ECO_REPAIR_STEPS] ? $::env(ECO_REPAIR_STEPS) : "design setup hold"}]
if {"design" in $steps} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
if {"setup" in $steps} {
  repair_timing -setup -setup_margin 0
}
if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN) -setup_margin 0
}

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists was($name)] && [lindex $was($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed or moved lose their wires
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists was($name)] && $was($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat $nets $::eco_nets]]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set removed 0
foreach name [array names was] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco repair: $changed new, resized or moved cells, $removed removed, [llength $nets] nets routed again"

global_route -end_incremental

# clock trunk rules off for the route
# The router makes a trunk net's pin vias (CTS_NDR_0) with the default rule,
# but reads them back from the database under the rule's double spacing, so
# it marks them and reroutes untouched trunks and their neighbours. Every
# untouched net loses its rule for the route, and its wire is saved, because
# the router writes the wire back without the taper flags.
set eco_names [lmap net $nets {$net getName}]
set trunk_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getName] in $eco_names} {
    continue
  }
  set copy NULL
  if {[$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
  }
  dict set trunk_rules [$net getName] [list $net $rule $copy]
  $net setNonDefaultRule NULL
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch (lane-17: a decoder flop's SI pin, with and
# without resized cells nearby). That net loses its wires too, gets a guide
# and the route runs again, at most ECO_ROUTE_RETRIES times.
proc eco_pin_net {name} {
  set block [ord::get_db_block]
  set cut [string last / $name]
  set inst_name [string range $name 0 [expr {$cut - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco repair: no instance $inst_name"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco repair: no net on $name"
  }
  return [$iterm getNet]
}
set retries [expr {[env_var_exists_and_non_empty ECO_ROUTE_RETRIES] ? $::env(ECO_ROUTE_RETRIES) : 3}]
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_route_drc.rpt -verbose 1 \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt >= $retries || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
    error $message
  }
  global_route -start_incremental
  foreach {line name} $pins {
    set net [eco_pin_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend eco_names [$net getName]
    if {[dict exists $trunk_rules [$net getName]]} {
      lassign [dict get $trunk_rules [$net getName]] net rule copy
      $net setNonDefaultRule $rule
      if {$copy ne "NULL"} {
        odb::dbWire_destroy $copy
      }
      dict unset trunk_rules [$net getName]
    }
    puts "eco repair: $name has no access point, net [$net getName] routed again"
  }
  global_route -end_incremental
}

# trunk rules and wires back
# The router also moves untouched wires to clear the new ones, trunks among
# them. A trunk whose wire it changed keeps the router's wire and stays
# without its rule: the saved wire would come back under the new neighbours,
# where the router no longer looks (lane-20: sign-off's routing check read a
# corner spacing miss on M4 between a clock delay net's restored wire and the
# patch of a scan-enable net that this repair had made). A wire is compared
# by its geometry entries; rule, colour and junction indices are left out,
# since the router writes a wire back without its taper flags.
proc eco_wire_signature {wire} {
  set items {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    set op [expr {[$wire getOpcode $i] & 0x1f}]
    if {$op in {3 15 16 17}} {
      continue
    }
    if {$op in {1 2}} {
      lappend items $op
    } else {
      lappend items "$op:[$wire getData $i]"
    }
  }
  return [lsort $items]
}
set kept 0
set moved {}
dict for {name entry} $trunk_rules {
  lassign $entry net rule copy
  if {$copy ne "NULL"} {
    set wire [$net getWire]
    if {$wire ne "NULL" && [eco_wire_signature $wire] ne [eco_wire_signature $copy]} {
      lappend moved $name
      odb::dbWire_destroy $copy
      continue
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $copy attach $net
  }
  $net setNonDefaultRule $rule
  incr kept
}
puts "eco repair: $kept clock trunk nets kept their wires and rules, [llength $moved] keep the router's wires without their rules: $moved"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco repair: the design has unrouted nets"
}

# same net-name rule as eco_apply.tcl
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "eco repair: net [$net getName] renamed to [$net getName]_net"
    $net rename [$net getName]_net
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# figures after the repair, on the routed wires; extraction changes the
# database, which is written already
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_report after
