# timing views of xtc_top at one corner, from the top linked flat with its four lanes
# env: VIEW_CORNER (slow, typical or fast), VIEW_DIR, VIEW_SHIFT_ARCS, LANE_DIR and TOP_DIR (as
#   flat_design.tcl reads them), TIMING_VIEWS, VIEW_MODE (shift for the scan ports' check arcs)
# One corner a session, since with several corners loaded every view takes the
# slow corner's clock-to-output. TIMING_VIEWS must be set, so that the ports'
# driving cell stays out of the arcs. The views are written with SDC_MODE
# unset, as in the flow, and take the scan ports' shift-mode check arcs from
# VIEW_SHIFT_ARCS, which a session of the same corner with VIEW_MODE=shift
# writes first.

foreach name {VIEW_CORNER VIEW_DIR VIEW_SHIFT_ARCS TIMING_VIEWS} {
  if {![info exists ::env($name)]} {
    error "handoff views: $name is not set"
  }
}
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set shift_file $::env(VIEW_SHIFT_ARCS)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "flow"}]
if {$mode eq "shift"} {
  set ::env(SDC_MODE) shift
} else {
  unset -nocomplain ::env(SDC_MODE)
}

# flat design
# The lanes are timed by their netlists and parasitics, not by their views,
# whose arcs start from an ideal edge at the lane's clock pin. Views without
# the lane's derates left the top's input arcs 15 ps short at SS (lane-17).
set ::env(CORNERS) $corner
source [file join [file dirname [info script]] flat_design.tcl]
if {$mode eq "shift"} {
  # OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
  # which would leave every chain untimed, so scan_en is left free at the
  # shift period. That times its own setup to the scan flops and gates too.
  unset_case_analysis [get_ports scan_en]
}

# the parent's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
source [file join [file dirname [info script]] .. flow scripts view_arcs.tcl]

# scan ports in shift mode
if {$mode eq "shift"} {
  set model_file [file rootname $shift_file].lib
  write_timing_model -scene $corner -library_name xtc_top_${corner}_shift -cell_name xtc_top $model_file
  view_arcs::shift_arcs $corner $model_file $shift_file [get_ports {scan_en scan_in*}] scan_en
  file delete $model_file
  exit
}

# latest and earliest views
file mkdir $views
set late_file $views/xtc_top_$corner.lib
set early_file $views/xtc_top_${corner}_early.lib
write_timing_model -scene $corner -library_name xtc_top_$corner -cell_name xtc_top $late_file
view_arcs::finish $corner $late_file $early_file {} $shift_file
