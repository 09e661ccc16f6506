# placed setup timing; with both corners loaded the slow one sets the worst slack
proc path_row { path } {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set ends {}
  foreach pin [list $start $end] {
    if { ![get_property $pin is_port] } {
      lappend ends [get_name [get_cells -of_objects $pin]]
    }
  }
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [get_name [get_cells -of_objects $pin]]
    if { [lsearch -exact $cells $inst] < 0 && [lsearch -exact $ends $inst] < 0 } {
      lappend cells $inst
    }
  }
  return [format "%-8.1f %-6d %s -> %s" [get_property $path slack] [llength $cells] \
    [get_full_name $start] [get_full_name $end]]
}

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report [format "wns %.1f ps" [expr { 1e12 * [sta::worst_slack_cmd max] }]]
puts $report [format "tns %.1f ps" [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]

puts $report "\nworst endpoints\nslack    depth  start -> end"
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  lappend rows [path_row $path]
}
puts $report [join [lrange [lsort -real -index 0 $rows] 0 9] "\n"]

puts $report "\nworst register to register\nslack    depth  start -> end"
foreach path [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max \
                -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [path_row $path]
}
# lane to lane buses through the top
set bus_pins [get_pins -quiet {u_lane*/live_out*}]
if { [llength $bus_pins] > 0 } {
  puts $report "\nlive bus, lane to lane\nslack    depth  start -> end"
  foreach path [find_timing_paths -through $bus_pins -to [get_pins {u_lane*/agg_live*}] -path_delay max \
                  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [path_row $path]
  }
  puts $report "\ndelayed bus, read register to lanes\nslack    depth  start -> end"
  foreach path [find_timing_paths -to [get_pins {u_lane*/agg_delayed*}] -path_delay max \
                  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [path_row $path]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_timing.rpt]

# cell count, area and threshold-voltage mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} } {
    continue
  }
  incr cells
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt] } {
    dict incr counts $vt
  }
}
set out [open $::env(REPORTS_DIR)/3_place_cells.rpt w]
puts $out [format "cells %d, area %.1f um2" $cells $area]
dict for {vt count} $counts {
  puts $out [format "%-3s %6d  %5.1f%%" $vt $count [expr { 100.0 * $count / $cells }]]
}
close $out
puts [exec cat $::env(REPORTS_DIR)/3_place_cells.rpt]
