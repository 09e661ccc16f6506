# floorplan and scan targets of a placed level
# usage: openroad -exit -no_init scripts/check_floorplan.tcl with env
#   LEVEL (xtc_lane or xtc_top), FLOORPLAN_ODB, PLACED_ODB, CONFIG (flow config
#   file whose settings are checked)

set level $::env(LEVEL)
set failures 0
set checks 0

proc result { ok name detail } {
  global failures checks
  incr checks
  if { $ok } {
    puts "pass  $name  $detail"
  } else {
    incr failures
    puts "FAIL  $name  $detail"
  }
}

proc config_value { name } {
  set file [open $::env(CONFIG)]
  set text [read $file]
  close $file
  if { [regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value] } {
    return $value
  }
  return ""
}

proc layer_number { name } {
  if { [regexp {^M(\d+)$} $name -> number] } {
    return $number
  }
  return 0
}

# targets by level
if { $level == "xtc_lane" } {
  set utilization_target 0.58
  set top_layer M6
  set chain_count 4
} else {
  set utilization_target 0.52
  set top_layer M7
  set chain_count 8
}

# utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set utilization [expr { $cell_area / $core_area }]
result [expr { abs($utilization - $utilization_target) <= 0.01 }] utilization \
  [format "%.3f of %.1f um2 core, target %.2f" $utilization $core_area $utilization_target]

if { $level == "xtc_top" } {
  set die [$block getDieArea]
  set aspect [expr { double([$die dx]) / [$die dy] }]
  result [expr { abs($aspect - 3.0) <= 0.05 }] aspect [format "%.3f" $aspect]
}

# routing layers in the flow settings
set max_layer [config_value MAX_ROUTING_LAYER]
result [expr { $max_layer == $top_layer }] routing_layer "MAX_ROUTING_LAYER $max_layer, target $top_layer"

# the placed design
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if { [layer_number $layer] > [layer_number $top_layer] } {
    lappend misplaced "$name on $layer"
  }
  if { $level == "xtc_lane" } {
    if { [string match fe_* $name] || $name == "fwd_clk" } {
      set side south
    } else {
      set side north
    }
  } else {
    if { [regexp {^(fe_|fwd_clk)} $name] } {
      set side south
    } elseif { [regexp {^(fec_|core_clk)} $name] } {
      set side north
    } else {
      set side west
    }
  }
  switch $side {
    south { set ok [expr { [$box yMin] == [$die yMin] }] }
    north { set ok [expr { [$box yMax] == [$die yMax] }] }
    west  { set ok [expr { [$box xMin] == [$die xMin] }] }
  }
  if { !$ok } {
    lappend misplaced "$name off the $side edge"
  }
}
result [expr { [llength $misplaced] == 0 }] pin_sides "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# scan flops and chains
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    incr scan
  } elseif { [regexp {^(DFF|ASYNC_DFF)} $master] && ![string match *reset_sync* [$inst getName]] } {
    lappend plain [$inst getName]
  }
}
result [expr { [llength $plain] == 0 }] scan_flops "$scan scan flops, [llength $plain] plain [lrange $plain 0 2]"

set chained 0
set broken {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" } {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while { 1 } {
    set next ""
    set through ""
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" } {
        set next [$iterm getInst]
      } elseif { [regexp {^scan_in\[(\d+)\]$} $pin -> index] } {
        set through [[$iterm getInst] findITerm "scan_out\[$index\]"]
      }
    }
    # a hardened block passes the chain through its own scan ports
    if { $next == "" && $through != "" } {
      set net [$through getNet]
      continue
    }
    if { $next == "" } {
      break
    }
    incr length
    set last [$next getName]
    set net [[$next findITerm QN] getNet]
    if { $net == "NULL" || $length > 100000 } {
      break
    }
  }
  set ends 0
  if { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "scan_out\[$chain\]" } {
        set ends 1
      }
    }
  }
  if { !$ends } {
    lappend broken "chain $chain stops after $length flops"
  }
  if { [string match *stage1* $last] } {
    lappend broken "chain $chain ends on $last"
  }
  set chained [expr { $chained + $length }]
}
result [expr { [llength $broken] == 0 && $chained == $scan }] scan_chains \
  "$chained of $scan scan flops on $chain_count chains; [lrange $broken 0 3]"

puts "$checks checks, $failures failed"
if { $failures > 0 } {
  exit 1
}
