# constraints of one mode, resolved on the routed level as the parent reads them
# env: SDC_MODE (func or shift), VIEW_LEVEL, VIEW_ODB, VIEW_SPEF, VIEW_LIBS, VIEW_SDC and VIEW_DIR
# The budgets that count from the mean clock arrival are written against the
# register nearest that mean, so the file needs neither the sign-off helpers
# nor the environment that the level's own constraints read.

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "handoff constraints: cannot read $path"
  }
  return $path
}

foreach name {SDC_MODE VIEW_LEVEL VIEW_ODB VIEW_SPEF VIEW_LIBS VIEW_SDC VIEW_DIR} {
  if {![info exists ::env($name)]} {
    error "handoff constraints: $name is not set"
  }
}
if {[info exists ::env(TIMING_VIEWS)]} {
  error "handoff constraints: TIMING_VIEWS is set, which drops the ports' driving cell"
}
set level $::env(VIEW_LEVEL)
set mode $::env(SDC_MODE)
if {$mode ni {func shift}} {
  error "handoff constraints: unknown mode $mode"
}

read_db [need $::env(VIEW_ODB)]
foreach lib $::env(VIEW_LIBS) {
  read_liberty [need $lib]
}
read_spef [need $::env(VIEW_SPEF)]

set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  source [need $sdc]
}
set_propagated_clock [all_clocks]

# four digits keep the derates of 0.95 and 1.05, which one digit rounds to 0.9 and 1.0
file mkdir $::env(VIEW_DIR)
write_sdc -no_timestamp -digits 4 $::env(VIEW_DIR)/$level.$mode.sdc
