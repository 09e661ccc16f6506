# The register file is kept at the west end of the band over the lanes, by
# its APB pins and lane 0's settings pins, in a region that stays through
# legalization (the flow drops the lanes' regions before it, not this one).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lane [$block findInst u_lane0]
set gap [expr { 2 * $dbu }]
set east [expr { [$core xMin] + round($::env(REGISTER_FILE_WIDTH) * $dbu) }]

set region [odb::dbRegion_create $block register_file]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr { [[$lane getBBox] yMax] + $gap }] $east [$core yMax]
set group [odb::dbGroup_create $region register_file]
set count 0
foreach inst [$block getInsts] {
  if { [string match u_regfile.* [$inst getName]] } {
    $group addInst $inst
    incr count
  }
}
puts [format "regions: %d registers in register_file, x up to %.1f um" $count [expr { double($east) / $dbu }]]
