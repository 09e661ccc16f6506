# the top's Liberty views against flat timing at its ports, in func or shift mode
# usage: [VIEW_DIR=build/handoff/xtc_top LANE_DIR=... TOP_DIR=... REPORT_DIR=build/checks
#   LIMIT_PS=5 COMPARE_MODE=func] sta -exit scripts/handoff_compare.tcl

source [file join [file dirname [info script]] view_compare.tcl]

set view_dir [view_compare::setting VIEW_DIR build/handoff/xtc_top]
set mode [view_compare::setting COMPARE_MODE func]
if {$mode ni {func shift}} {
  view_compare::fail "top views against flat timing: unknown mode $mode"
}
foreach corner {slow fast} {
  foreach file [list xtc_top_$corner.lib xtc_top_${corner}_early.lib] {
    if {![file readable $view_dir/$file]} {
      puts "FAIL  top views against flat timing: cannot read $view_dir/$file"
      exit 2
    }
  }
}

# The views were written without the ports' driving cell, so the flat design
# is timed without it too, and both sides see an ideal edge at every pin.
set ::env(SDC_MODE) $mode
set ::env(TIMING_VIEWS) 1
source [file join [file dirname [info script]] flat_design.tcl]
if {$mode eq "shift"} {
  # as the views were written: with scan_en held at 1 the timer passes no
  # clock edge through the clock gates and leaves the chains untimed
  unset_case_analysis [get_ports scan_en]
}

set report_dir [view_compare::setting REPORT_DIR build/checks]
set limit [view_compare::setting LIMIT_PS 5.0]
file mkdir $report_dir
set report $report_dir/handoff_compare[expr {$mode eq "shift" ? "_shift" : ""}].rpt

# the views, with the output loads of the top's constraints
set output_loads [view_compare::output_loads]
set liberty [dict create]
foreach scene $flat::corners {
  dict set liberty $scene late [view_compare::read_arcs $view_dir/xtc_top_$scene.lib $output_loads]
  dict set liberty $scene early [view_compare::read_arcs $view_dir/xtc_top_${scene}_early.lib $output_loads]
}

# interfaces: name, ports, the clock at their pins, the direction and the checks
# Shift mode covers the scan ports, with the views' arcs that hold while
# scan_en is 1. scan_en is compared against core_clk, which its budget counts
# from. To the other clocks' registers it has only the crossings' bounds,
# which the views do not carry.
set interfaces {}
if {$mode eq "func"} {
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend interfaces [list "front end $lane" "fe_data$lane* fe_valid$lane fe_start$lane" fwd_clk$lane input]
  }
  lappend interfaces {"outer FEC" "fec_data* fec_valid*" core_clk output}
  lappend interfaces {"APB inputs" "apb_addr* apb_sel apb_enable apb_write apb_wdata*" pclk input}
  lappend interfaces {"APB outputs" "apb_rdata* apb_ready apb_slverr" pclk output}
  set conditions {}
} else {
  lappend interfaces {"scan_in" "scan_in[0] scan_in[1] scan_in[2]" core_clk input}
  lappend interfaces {"scan_out" "scan_out[0] scan_out[1] scan_out[2]" core_clk output}
  for {set lane 0} {$lane < 4} {incr lane} {
    set chain [expr {3 + $lane}]
    lappend interfaces [list "scan_in" "scan_in\[$chain\]" fwd_clk$lane input]
    lappend interfaces [list "scan_out" "scan_out\[$chain\]" fwd_clk$lane output]
  }
  lappend interfaces {"scan_in" "scan_in[7]" pclk input}
  lappend interfaces {"scan_out" "scan_out[7]" pclk output}
  lappend interfaces {"scan_en" "scan_en" core_clk input}
  set conditions {scan_en}
}

set out [open $report w]
puts $out "xtc_top Liberty views ($view_dir) against flat timing of the top and four lanes ($flat::top_dir, $flat::lane_dir), $mode mode"
lassign [view_compare::run $interfaces $flat::corners $liberty $limit $out $conditions] failed missing

# In shift mode a scan_in setup arc without the scan_en condition fails the
# compare, since a parent would time it in func at the func period.
set unconditioned 0
if {$mode eq "shift"} {
  set scan_inputs {}
  foreach port [get_ports scan_in*] {
    lappend scan_inputs [get_full_name $port]
  }
  foreach scene $flat::corners {
    foreach pin [view_compare::unconditioned_setup [dict get $liberty $scene] $scan_inputs scan_en] {
      puts $out [format "%-12s %-6s %-5s %-22s  setup arc without the scan_en condition" scan_in $scene setup $pin]
      incr unconditioned
    }
  }
}
close $out

set verdict [expr {$failed || $missing || $unconditioned ? "FAIL" : "PASS"}]
if {$mode eq "func"} {
  puts "$verdict  top views against flat timing, func: setup and hold arcs of the front-end, outer FEC and APB pins\
    within $limit ps of flat timing, pin by pin, at [join $flat::corners { and }]; $missing timed pins without an arc\
    (table in $report)"
} else {
  puts "$verdict  top views against flat timing, shift: setup and hold arcs of the scan pins within $limit ps of flat\
    timing, pin by pin, at [join $flat::corners { and }]; $missing timed pins without an arc, $unconditioned scan_in\
    setup arcs without the scan_en condition (table in $report)"
}
exit [expr {$verdict eq "FAIL"}]
