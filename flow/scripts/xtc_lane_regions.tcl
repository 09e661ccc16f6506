# Every lane port but the clocks and scan ports has a register at the pin,
# and the budgets of 100 ps in and 160 ps out leave no room for wire across
# the lane. The registers of the north ports are kept in a band along that
# edge, and the capture register in a box over the front-end pins.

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
set band [expr { round($::env(PORT_BAND) * $dbu) }]
set centre [expr { ([$core xMin] + [$core xMax]) / 2 }]
set half [expr { round($::env(CAPTURE_WIDTH) * $dbu / 2) }]

keep_in_box $block north_ports {live_out* agg_live* dl_* agg_delayed* out_* cfg_* tap_* stat_* align_*} \
  [list [$core xMin] [expr { [$core yMax] - $band }] [$core xMax] [$core yMax]]
keep_in_box $block capture {fe_*} \
  [list [expr { $centre - $half }] [$core yMin] [expr { $centre + $half }] [expr { [$core yMin] + $band }]]
