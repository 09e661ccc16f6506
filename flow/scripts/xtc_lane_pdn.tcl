add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the block's
# supply pins, which the top meets with its M7 straps. The M5 straps stand
# 2.7 um apart: at 5.4 um, lane-14 dropped 4.1 mV (0.65%) at full load in the
# top rows, where the live_out drivers sit, and up to 2.4 mV in the others,
# most of it in the rail and via stacks between straps (M5 carried 6% of the
# lane's signal routing).
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# The M6 pairs stand at most 5.4 um apart with the outer pairs equally far
# from the core's bottom and top edges: at a fixed 5.4 um from the bottom,
# lane-15's top pair lay 3.4 um below the core's top edge, and its worst drop
# (0.52%) sat in the top row, at the live_out drivers.
set core [[ord::get_db_block] getCoreArea]
set core_height [expr {double([$core dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set pair [expr {0.288 + 0.096 + 0.288}]
set intervals [expr {int(ceil(($core_height - $pair - 1.0) / 5.4))}]
set m6_pitch [expr {0.004 * floor(($core_height - $pair - 1.0) / $intervals / 0.004)}]
set m6_offset [expr {0.004 * round(($core_height - $pair - $intervals * $m6_pitch) / 2 / 0.004)}]
puts [format "lane pdn: M6 pairs at %.3f um pitch from %.3f um, %d pairs" $m6_pitch $m6_offset [expr {$intervals + 1}]]
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
