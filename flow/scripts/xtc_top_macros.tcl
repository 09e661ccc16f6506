set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns { value } {
  upvar dbu dbu
  return [expr { double($value) / $dbu }]
}

proc snap { value grid } {
  return [expr { round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0 }]
}

# lanes and srams by the index in their instance names
set lanes [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_lane([0-9])$} $name -> index] } {
    dict set lanes $index $inst
  } elseif { [regexp {^u_sram([0-9])\.} $name -> index] && [[$inst getMaster] isBlock] } {
    dict set srams $index $inst
  }
}

# lanes in a row along the south edge, west to east, with equal channels of at
# most LANE_CHANNEL_MAX and the rest of the width at both ends; origins on a
# 0.432 um grid keep the lanes' sites and M5 pin tracks on the top's
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set core_width [microns [$core dx]]
set spare [expr { $core_width - 4 * $lane_width }]
set channel [expr { min($::env(LANE_CHANNEL_MAX), ($spare - 2 * $::env(LANE_END_GAP)) / 3.0) }]
set channel [expr { floor($channel / 0.432) * 0.432 }]
set end_gap [expr { ($spare - 3 * $channel) / 2 }]
puts [format "lanes %.3f x %.3f um, channels %.3f um, end gaps %.3f um" $lane_width $lane_height $channel $end_gap]
if { $channel < 0 } {
  utl::error FLW 910 "The lanes do not fit in the core width."
}

# LANE_BASE_ROWS rows under the lanes hold the front-end port buffers, clear
# of the rows that the macro halo removes
set y [expr { [microns [$core yMin]] + $::env(LANE_BASE_ROWS) * 0.27 }]
dict for {index lane} $lanes {
  set x [snap [expr { [microns [$core xMin]] + $end_gap + $index * ($lane_width + $channel) }] 0.432]
  $lane setOrient R0
  $lane setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $lane setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f" [$lane getName] $x $y]

  # the sram sits over the lane's delay line pins, pin edge west toward
  # the read registers, on the M4 track and row grid
  set sram [dict get $srams $index]
  set sram_x [snap [expr { $x + $::env(SRAM_PIN_EDGE) * $lane_width }] 0.432]
  set sram_y [snap [expr { $y + $lane_height + $::env(SRAM_GAP) }] 2.16]
  $sram setOrient R0
  $sram setLocation [expr { round($sram_x * $dbu) }] [expr { round($sram_y * $dbu) }]
  $sram setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f" [$sram getName] $sram_x $sram_y]
}
