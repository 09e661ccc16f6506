# timing views of xtc_top at one corner, from the top linked flat with its four lanes
# env: VIEW_CORNER (slow, typical or fast), VIEW_DIR, LANE_DIR and TOP_DIR (as
#   flat_design.tcl reads them), TIMING_VIEWS
# One corner a session, since with several corners loaded every view takes the
# slow corner's clock-to-output. TIMING_VIEWS must be set, so that the ports'
# driving cell stays out of the arcs. SDC_MODE stays unset, as in the flow,
# so that the scan ports keep their arcs.

foreach name {VIEW_CORNER VIEW_DIR TIMING_VIEWS} {
  if {![info exists ::env($name)]} {
    error "handoff views: $name is not set"
  }
}
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# flat design
# The lanes are timed by their netlists and parasitics, not by their views,
# whose arcs start from an ideal edge at the lane's clock pin. Views without
# the lane's derates left the top's input arcs 15 ps short at SS (lane-17).
set ::env(CORNERS) $corner
source [file join [file dirname [info script]] flat_design.tcl]

# the parent's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

# latest and earliest views
file mkdir $views
set late_file $views/xtc_top_$corner.lib
set early_file $views/xtc_top_${corner}_early.lib
write_timing_model -scene $corner -library_name xtc_top_$corner -cell_name xtc_top $late_file
source [file join [file dirname [info script]] .. flow scripts view_arcs.tcl]
view_arcs::finish $corner $late_file $early_file
