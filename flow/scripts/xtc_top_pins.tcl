set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]

proc m5_track { x } {
  return [expr { 0.012 + 0.048 * round(($x - 0.012) / 0.048) }]
}

proc port_names { patterns } {
  return [lmap port [get_ports $patterns] { get_name $port }]
}

# each front-end pin straight under the lane pin it feeds
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "xtc_lane" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { ![regexp {^(fe_|fwd_clk)} $pin] || $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      set x [expr { ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu }]
      place_pin -pin_name [$bterm getName] -layer M5 -location [list [m5_track $x] 0] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    }
  }
}

# core clock at the middle of the north edge
place_pin -pin_name core_clk -layer M5 -location [list [m5_track [expr { $width / 2 }]] $height] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# each lane's fec bits on the north edge over its output pins
foreach inst [$block getInsts] {
  if { ![regexp {^u_lane([0-9])$} [$inst getName] -> index] } {
    continue
  }
  set box [$inst getBBox]
  set from [expr { ([$box xMin] + 0.75 * [$box getDX]) / $dbu }]
  set to [expr { double([$box xMax]) / $dbu }]
  set bits [lmap bit {0 1 2 3 4 5 6 7} { format "fec_data\[%d\]" [expr { 8 * $index + $bit }] }]
  set_io_pin_constraint -pin_names [concat $bits [list "fec_valid\[$index\]"]] \
    -region [format "top:%.2f-%.2f" $from $to]
}

# apb, resets and scan on the west edge
set_io_pin_constraint -pin_names [port_names {pclk presetn rst_n apb_* scan_*}] -region left:*
