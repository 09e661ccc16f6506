# the lane's Liberty views against the lane's own timing at its pins, in func or shift mode
# usage: SLOW_LIBS=... FAST_LIBS=... [VIEW_DIR=build/handoff/xtc_lane LANE_DIR=build/signoff/xtc_lane
#   REPORT_DIR=build/checks LIMIT_PS=5 COMPARE_MODE=func] sta -exit scripts/handoff_lane_compare.tcl

source [file join [file dirname [info script]] view_compare.tcl]

set view_dir [view_compare::setting VIEW_DIR build/handoff/xtc_lane]
set lane_dir [view_compare::setting LANE_DIR build/signoff/xtc_lane]
set mode [view_compare::setting COMPARE_MODE func]
if {$mode ni {func shift}} {
  view_compare::fail "lane views against the lane's timing: unknown mode $mode"
}
set corners {slow fast}
set process {slow SS fast FF}
foreach corner $corners {
  foreach file [list xtc_lane_$corner.lib xtc_lane_${corner}_early.lib] {
    if {![file readable $view_dir/$file]} {
      view_compare::fail "lane views against the lane's timing: cannot read $view_dir/$file"
    }
  }
}

# libraries
# The cell libraries are the flow's, which the views were written with. Some
# FF cells carry arcs that their SS views lack, and the kit's Liberty has
# timing groups on output pins, so those warnings are silenced.
suppress_msg 1111 1140 1212
define_corners {*}$corners
foreach corner $corners {
  set names [string toupper $corner]_LIBS
  if {![info exists ::env($names)] || [llength $::env($names)] == 0} {
    view_compare::fail "lane views against the lane's timing: $names is not set"
  }
  foreach lib $::env($names) {
    read_liberty -corner $corner $lib
  }
}

# netlist
# Tap, filler and decap cells have no Liberty and link as black boxes, and
# any other cell without timing is an error.
suppress_msg 198
set netlist $lane_dir/layout/final.v
if {![file readable $netlist]} {
  view_compare::fail "lane views against the lane's timing: cannot read $netlist"
}
read_verilog $netlist
if {![link_design xtc_lane]} {
  view_compare::fail "xtc_lane does not link"
}
set untimed {}
foreach instance [get_cells *] {
  set reference [get_property $instance ref_name]
  if {[get_property $instance liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
    dict incr untimed $reference
  }
}
if {[dict size $untimed]} {
  view_compare::fail "cells without timing: $untimed"
}

# parasitics and constraints
# The views were written without the ports' driving cell and with zero source
# latency, so the lane is timed that way too, and both sides see an ideal
# edge at every clock pin. The SPEF is read before the constraints, whose
# port budgets measure the clock trees, and again after them, because a
# port load set after a SPEF is timed wrongly until the SPEF is read again.
proc read_parasitics {} {
  foreach corner $::corners {
    set spef $::lane_dir/parasitics/[dict get $::process $corner].spef
    if {![file readable $spef]} {
      view_compare::fail "lane views against the lane's timing: cannot read $spef"
    }
    read_spef -corner $corner $spef
  }
}
read_parasitics
set ::env(SDC_MODE) $mode
set ::env(TIMING_VIEWS) 1
set ::clock_tree_built 1
foreach sdc {constraints/xtc_lane.sdc constraints/xtc_lane.scan.sdc} {
  read_sdc $sdc
}
if {$mode eq "shift"} {
  # as the views were written: with scan_en held at 1 the timer passes no
  # clock edge through the clock gates and leaves the chains untimed
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_parasitics

set report_dir [view_compare::setting REPORT_DIR build/checks]
set limit [view_compare::setting LIMIT_PS 5.0]
file mkdir $report_dir
set report $report_dir/handoff_lane_compare[expr {$mode eq "shift" ? "_shift" : ""}].rpt

# the views, with the output loads of the lane's constraints
set output_loads [view_compare::output_loads]
set liberty [dict create]
foreach corner $corners {
  dict set liberty $corner late [view_compare::read_arcs $view_dir/xtc_lane_$corner.lib $output_loads]
  dict set liberty $corner early [view_compare::read_arcs $view_dir/xtc_lane_${corner}_early.lib $output_loads]
}

# interfaces
# In func mode scan_en, scan_mode and scan_in are held at 0 and scan_out is
# timed for hold only. Shift mode covers the scan ports, with the views' arcs
# that hold while scan_en is 1. scan_en is compared against core_clk, which
# its budget counts from. To the fwd_clk registers it has only the crossing's
# bound, which the views do not carry.
if {$mode eq "func"} {
  set interfaces {
    {"front-end" "fe_data* fe_valid fe_start" fwd_clk input}
    {"inputs" "lane_rst_n agg_live* agg_delayed* dl_rdata* cfg_enable cfg_lms_enable cfg_step* tap_write tap_index* tap_wdata* align_go" core_clk input}
    {"outputs" "live_out* dl_wdata* dl_wen out_data* out_valid tap_rdata* stat_* align_holding align_running" core_clk output}
    {"scan_out" "scan_out[0] scan_out[1] scan_out[2]" core_clk output hold}
    {"scan_out" "scan_out[3]" fwd_clk output hold}
  }
  set conditions {}
} else {
  set interfaces {
    {"scan_in" "scan_in[0] scan_in[1] scan_in[2]" core_clk input}
    {"scan_in" "scan_in[3]" fwd_clk input}
    {"scan_en" "scan_en" core_clk input}
    {"scan_out" "scan_out[0] scan_out[1] scan_out[2]" core_clk output}
    {"scan_out" "scan_out[3]" fwd_clk output}
  }
  set conditions {scan_en}
}

set out [open $report w]
puts $out "xtc_lane Liberty views ($view_dir) against the lane's own timing ($lane_dir), $mode mode"
lassign [view_compare::run $interfaces $corners $liberty $limit $out $conditions] failed missing

# every other timed pin
# In func mode a port outside the interfaces that still has a timed path
# would go unchecked, so it fails the compare. In shift mode a scan_in setup
# arc without the scan_en condition fails it, since a parent would time it
# in func at the func period.
set unlisted 0
if {$mode eq "func"} {
  set listed {}
  foreach interface $interfaces {
    foreach port [get_ports [lindex $interface 1]] {
      lappend listed [get_full_name $port]
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $listed || [sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay min_max $through $port -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] > 0} {
      puts $out [format "%-12s %-6s %-5s %-22s  timed, in no interface" - - - $name]
      incr unlisted
    }
  }
} else {
  set scan_inputs {}
  foreach port [get_ports scan_in*] {
    lappend scan_inputs [get_full_name $port]
  }
  foreach corner $corners {
    foreach pin [view_compare::unconditioned_setup [dict get $liberty $corner] $scan_inputs scan_en] {
      puts $out [format "%-12s %-6s %-5s %-22s  setup arc without the scan_en condition" scan_in $corner setup $pin]
      incr unlisted
    }
  }
}
close $out

set verdict [expr {$failed || $missing || $unlisted ? "FAIL" : "PASS"}]
if {$mode eq "func"} {
  puts "$verdict  lane views against the lane's timing, func: setup and hold arcs of the front-end, core_clk and\
    scan_out pins within $limit ps, pin by pin, at [join $corners { and }]; $missing timed pins without an arc,\
    $unlisted timed pins outside the interfaces (table in $report)"
} else {
  puts "$verdict  lane views against the lane's timing, shift: setup and hold arcs of the scan pins within $limit ps,\
    pin by pin, at [join $corners { and }]; $missing timed pins without an arc, $unlisted scan_in setup arcs\
    without the scan_en condition (table in $report)"
}
exit [expr {$verdict eq "FAIL"}]
