# The capture register is kept in a box over the front-end pins, so that the
# fwd_clk tree to it stays short and the data wires match the clock wire.
# The box steers global placement only, and is dropped before legalization.

proc port_registers { net depth } {
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] } {
      if { [[$iterm getMTerm] getName] in {D QN} } {
        lappend registers $inst
      }
    } elseif { $depth > 0 } {
      foreach other [$inst getITerms] {
        if { $other != $iterm && [$other getNet] != "NULL" && [$other isOutputSignal] != [$iterm isOutputSignal] } {
          lappend registers {*}[port_registers [$other getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

proc keep_in_box { block name patterns box } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      set matched [expr { $matched || [string match $pattern $port] }]
    }
    if { !$matched || [$bterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach inst [port_registers [$bterm getNet] 1] {
      if { [$inst getGroup] == "NULL" } {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "regions: $count registers in $name"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set height [expr { round($::env(CAPTURE_HEIGHT) * $dbu) }]
set centre [expr { ([$core xMin] + [$core xMax]) / 2 }]
set half [expr { round($::env(CAPTURE_WIDTH) * $dbu / 2) }]

keep_in_box $block capture {fe_*} \
  [list [expr { $centre - $half }] [$core yMin] [expr { $centre + $half }] [expr { [$core yMin] + $height }]]
