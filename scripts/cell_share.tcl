# SLVT share of cells and utilization of both levels
# usage: LANE_ODB=... TOP_ODB=... LANE_FLOORPLAN_ODB=... TOP_FLOORPLAN_ODB=...
#   [SLVT_LIMIT=0.35 TOLERANCE=0.01] openroad -exit -no_init scripts/cell_share.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set slvt_limit [setting SLVT_LIMIT 0.35]
set tolerance [setting TOLERANCE 0.01]
set targets {xtc_lane 0.58 xtc_top 0.52}
set failed 0

proc verdict {ok text} {
  global failed
  if {!$ok} {
    set failed 1
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
}

proc open_block {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL  cannot read $variable [expr {[info exists ::env($variable)] ? $::env($variable) : "(unset)"}]"
    exit 2
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $::env($variable)} message]} {
    puts "FAIL  cannot read $::env($variable): $message"
    exit 2
  }
  return [[$database getChip] getBlock]
}

proc area_um2 {block width height} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($width) * $height / $dbu / $dbu}]
}

# cells of one level
# Cells are the standard cells with a function: logic, flops, clock and repair
# buffers and tie cells. Tap cells, fillers, decaps and antenna diodes are
# physical only and do not count, nor do the SRAMs and lane blocks, whose
# area is counted apart. The threshold voltage is the cell name's suffix
# (_SL, _L, _R).
proc census {block} {
  set counts {SLVT 0 LVT 0 RVT 0}
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [area_um2 $block [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      dict incr macros [$master getName]
      continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
      puts "FAIL  [$instance getName] is a [$master getName], of no known threshold voltage"
      exit 2
    }
    dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  return [dict create counts $counts cells [tcl::mathop::+ {*}[dict values $counts]] cell_area $cell_area \
    macro_area $macro_area macros $macros core_area [area_um2 $block [$core dx] [$core dy]]]
}

# utilization as the specification defines it: the lane's standard-cell area,
# and the top's own standard cells with its SRAMs and lane blocks, over the core
proc utilization {figures} {
  return [expr {([dict get $figures cell_area] + [dict get $figures macro_area]) / [dict get $figures core_area]}]
}

set lane [census [open_block LANE_ODB]]
set top [census [open_block TOP_ODB]]
set lane_floorplan [census [open_block LANE_FLOORPLAN_ODB]]
set top_floorplan [census [open_block TOP_FLOORPLAN_ODB]]
set lane_count [expr {[dict exists $top macros xtc_lane] ? [dict get $top macros xtc_lane] : 0}]
if {$lane_count != 4} {
  puts "FAIL  the top holds $lane_count xtc_lane blocks, 4 expected"
  exit 2
}

# threshold voltage share
puts "cells by threshold voltage, lane from $::env(LANE_ODB), top from $::env(TOP_ODB)"
puts [format "%-22s %8s %8s %8s %8s %8s" level cells SLVT LVT RVT "SLVT %"]
set all [dict create]
foreach {name figures copies} [list xtc_lane $lane 1 "xtc_top own" $top 1 "block (top + 4 lanes)" {} 0] {
  if {$name eq "block (top + 4 lanes)"} {
    set figures [dict create counts [dict map {vt count} [dict get $lane counts] {
      expr {4 * $count + [dict get $top counts $vt]}
    }]]
    dict set figures cells [expr {4 * [dict get $lane cells] + [dict get $top cells]}]
  }
  set counts [dict get $figures counts]
  set share [expr {double([dict get $counts SLVT]) / [dict get $figures cells]}]
  puts [format "%-22s %8d %8d %8d %8d %8.1f" $name [dict get $figures cells] \
    [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] [expr {100 * $share}]]
  dict set all $name $share
}

# utilization
puts "\nutilization, core area [format %.1f [dict get $lane_floorplan core_area]] um2 (lane) and\
  [format %.1f [dict get $top_floorplan core_area]] um2 (top)"
puts [format "%-10s %-10s %12s %12s %12s %8s" level database "cells um2" "blocks um2" "core um2" "util %"]
foreach {name floorplan layout} [list xtc_lane $lane_floorplan $lane xtc_top $top_floorplan $top] {
  foreach {stage figures} [list floorplan $floorplan layout $layout] {
    puts [format "%-10s %-10s %12.1f %12.1f %12.1f %8.1f" $name $stage [dict get $figures cell_area] \
      [dict get $figures macro_area] [dict get $figures core_area] [expr {100 * [utilization $figures]}]]
  }
}
set own_share [expr {[dict get $top cell_area] / ([dict get $top core_area] - [dict get $top macro_area])}]
puts [format "top own cells over the core less its blocks, for comparison: %.1f %%" [expr {100 * $own_share}]]

# verdicts
puts ""
dict for {name share} $all {
  verdict [expr {$share <= $slvt_limit}] [format "SLVT share %s %.1f %%, limit %.0f %%: SLVT cells over all cells with a function (taps, fillers, decaps and blocks left out)" \
    $name [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
foreach {name figures} [list xtc_lane $lane_floorplan xtc_top $top_floorplan] {
  set value [utilization $figures]
  set target [dict get $targets $name]
  verdict [expr {abs($value - $target) <= $tolerance}] [format "utilization %s %.1f %% at the floorplan, target %.0f %% within %.1f points: %s over the core" \
    $name [expr {100 * $value}] [expr {100 * $target}] [expr {100 * $tolerance}] \
    [expr {$name eq "xtc_lane" ? "standard-cell area" : "own standard cells, SRAMs and lane blocks"}]]
}
exit $failed
