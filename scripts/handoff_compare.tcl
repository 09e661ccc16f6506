# the top's Liberty views against flat timing at its ports, in func mode
# usage: [VIEW_DIR=build/handoff/xtc_top LANE_DIR=... TOP_DIR=... REPORT_DIR=build/checks
#   LIMIT_PS=5] sta -exit scripts/handoff_compare.tcl

source [file join [file dirname [info script]] view_compare.tcl]

set view_dir [view_compare::setting VIEW_DIR build/handoff/xtc_top]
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
set ::env(SDC_MODE) func
set ::env(TIMING_VIEWS) 1
source [file join [file dirname [info script]] flat_design.tcl]

set report_dir [view_compare::setting REPORT_DIR build/checks]
set limit [view_compare::setting LIMIT_PS 5.0]
file mkdir $report_dir
set report $report_dir/handoff_compare.rpt

# the views, with the output loads of the top's constraints
set output_loads [view_compare::output_loads]
set liberty [dict create]
foreach scene $flat::corners {
  dict set liberty $scene late [view_compare::read_arcs $view_dir/xtc_top_$scene.lib $output_loads]
  dict set liberty $scene early [view_compare::read_arcs $view_dir/xtc_top_${scene}_early.lib $output_loads]
}

# interfaces: name, ports, the clock at their pins and the direction
set interfaces {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend interfaces [list "front end $lane" "fe_data$lane* fe_valid$lane fe_start$lane" fwd_clk$lane input]
}
lappend interfaces {"outer FEC" "fec_data* fec_valid*" core_clk output}
lappend interfaces {"APB inputs" "apb_addr* apb_sel apb_enable apb_write apb_wdata*" pclk input}
lappend interfaces {"APB outputs" "apb_rdata* apb_ready apb_slverr" pclk output}

set out [open $report w]
puts $out "xtc_top Liberty views ($view_dir) against flat timing of the top and four lanes ($flat::top_dir, $flat::lane_dir), func mode"
lassign [view_compare::run $interfaces $flat::corners $liberty $limit $out] failed missing
close $out

set verdict [expr {$failed || $missing ? "FAIL" : "PASS"}]
puts "$verdict  top views against flat timing: setup and hold arcs of the front-end, outer FEC and APB pins\
  within $limit ps of flat timing, pin by pin, at [join $flat::corners { and }]; $missing timed pins without an arc\
  (table in $report)"
exit [expr {$verdict eq "FAIL"}]
