# timing view of one corner of a routed level, and at the slow corner its abstract
# env: VIEW_LEVEL, VIEW_CORNER (slow, typical or fast), VIEW_ODB, VIEW_SPEF,
#   VIEW_LIBS, VIEW_SDC (constraint files) and VIEW_DIR
# One corner a session, since with several corners loaded every view takes the
# slow corner's clock-to-output. TIMING_VIEWS must be set, so that the ports'
# driving cell stays out of the arcs.

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "handoff views: cannot read $path"
  }
  return $path
}

foreach name {VIEW_LEVEL VIEW_CORNER VIEW_ODB VIEW_SPEF VIEW_LIBS VIEW_SDC VIEW_DIR TIMING_VIEWS} {
  if {![info exists ::env($name)]} {
    error "handoff views: $name is not set"
  }
}
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# design and libraries
read_db [need $::env(VIEW_ODB)]
foreach lib $::env(VIEW_LIBS) {
  read_liberty [need $lib]
}

# constraints and parasitics
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  source [need $sdc]
}
read_spef [need $::env(VIEW_SPEF)]
set_propagated_clock [all_clocks]

# the parent's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
