# placement regions steer global placement only, except those named in
# KEEP_REGIONS, which hold through legalization
# Detailed placement keeps other cells out of a region, so the cells that
# global placement left inside a kept region join its group.
set block [ord::get_db_block]
set keep [expr { [info exists ::env(KEEP_REGIONS)] ? $::env(KEEP_REGIONS) : "" }]
foreach region [$block getRegions] {
  if { [lsearch -exact $keep [$region getName]] < 0 } {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    continue
  }

  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "regions: [$region getName] kept, $joined more cells inside it joined"
}
