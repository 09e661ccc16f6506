# abstract of a routed level
# env: VIEW_LEVEL, VIEW_ODB and VIEW_DIR

foreach name {VIEW_LEVEL VIEW_ODB VIEW_DIR} {
  if {![info exists ::env($name)]} {
    error "handoff abstract: $name is not set"
  }
}
set odb $::env(VIEW_ODB)
if {![file readable $odb] || [file size $odb] == 0} {
  error "handoff abstract: cannot read $odb"
}

read_db $odb
file mkdir $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_LEVEL).lef
