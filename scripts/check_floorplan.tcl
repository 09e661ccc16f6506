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

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr { [llength $unconnected] == 0 }] supplies "[llength $unconnected] supply pins off their net [lrange $unconnected 0 3]"

# macros: inside the core, apart, and the SRAMs unrotated so that their pin
# edge (west) faces the delay-line logic
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "[$inst getName] outside the core"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend faults "[$inst getName] not fixed"
  }
  if { [string match fakeregfile* [[$inst getMaster] getName]] && [$inst getOrient] != "R0" } {
    lappend faults "[$inst getName] turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
result [expr { [llength $faults] == 0 }] macros "[llength $macros] macros; [lrange $faults 0 3]"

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
  } elseif { [regexp {^(DFF|ASYNC_DFF)} $master] } {
    # only the reset synchronizers keep plain flops, which have an asynchronous reset
    if { [$inst findITerm RESETN] == "NULL" && [$inst findITerm SETN] == "NULL" } {
      lappend plain [$inst getName]
    }
  }
}
result [expr { [llength $plain] == 0 }] scan_flops "$scan scan flops, [llength $plain] plain [lrange $plain 0 2]"

# the next scan input after a net: a flop's SI, or a block's scan_in, which
# passes the chain on to its scan_out; buffers and inverters in between
proc scan_successor { net depth } {
  if { $net == "NULL" } {
    return {}
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" } {
      return [list flop [$iterm getInst]]
    }
    if { [regexp {^scan_in\[(\d+)\]$} $pin -> index] } {
      return [list block [[[$iterm getInst] findITerm "scan_out\[$index\]"] getNet]]
    }
  }
  if { $depth == 0 } {
    return {}
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set found [scan_successor [[[$iterm getInst] findITerm Y] getNet] [expr { $depth - 1 }]]
      if { $found != {} } {
        return $found
      }
    }
  }
  return {}
}

proc reaches_port { net port depth } {
  if { $net == "NULL" } {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == $port } {
      return 1
    }
  }
  if { $depth == 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
      if { [reaches_port [[[$iterm getInst] findITerm Y] getNet] $port [expr { $depth - 1 }]] } {
        return 1
      }
    }
  }
  return 0
}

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
  while { $length < 100000 } {
    set found [scan_successor $net 4]
    if { $found == {} } {
      break
    }
    lassign $found kind object
    if { $kind == "block" } {
      set net $object
      continue
    }
    incr length
    set last [$object getName]
    set net [[$object findITerm QN] getNet]
  }
  if { ![reaches_port $net "scan_out\[$chain\]" 4] } {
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
