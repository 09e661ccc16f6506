set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]
set centre [expr { 0.012 + 0.048 * round(($width / 2 - 0.012) / 0.048) }]

proc port_names { patterns } {
  return [lmap port [get_ports $patterns] { get_name $port }]
}

proc edge_span { edge from to } {
  upvar width width
  return [format "%s:%.2f-%.2f" $edge [expr { $from * $width }] [expr { $to * $width }]]
}

# clocks and reset at the middle of their edges
place_pin -pin_name core_clk -layer M5 -location [list [expr { $centre - 0.192 }] $height] \
  -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name lane_rst_n -layer M5 -location [list [expr { $centre + 0.192 }] $height] \
  -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name fwd_clk -layer M5 -location [list $centre 0] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# front end under the capture register
set_io_pin_constraint -pin_names [port_names {fe_data* fe_valid fe_start}] \
  -region [format "bottom:%.2f-%.2f" [expr { $centre - 9 }] [expr { $centre + 9 }]]

# north edge, west to east: settings and status, live samples, the delay
# line under the lane's SRAM, corrected output
set_io_pin_constraint -pin_names [port_names {cfg_* tap_* stat_* align_* scan_*}] \
  -region [edge_span top 0.02 0.28]
set_io_pin_constraint -pin_names [port_names {live_out* agg_live*}] \
  -region [edge_span top 0.28 0.49]
set_io_pin_constraint -pin_names [port_names {dl_* agg_delayed*}] \
  -region [edge_span top 0.51 0.85]
set_io_pin_constraint -pin_names [port_names {out_data* out_valid}] \
  -region [edge_span top 0.85 0.98]
