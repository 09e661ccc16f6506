# The register file is kept at the west end of the band over the lanes, by
# its APB pins and the lanes' settings pins, west of the first SRAM. The box
# steers global placement only, and is dropped before legalization.
set block [ord::get_db_block]
set core [$block getCoreArea]
set lane [$block findInst u_lane0]
set sram [$block findInst u_sram0.u_macro]
set gap [expr { 2 * [$block getDbUnitsPerMicron] }]

set region [odb::dbRegion_create $block register_file]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr { [[$lane getBBox] yMax] + $gap }] \
  [expr { [[$sram getBBox] xMin] - $gap }] [$core yMax]
set group [odb::dbGroup_create $region register_file]
set count 0
foreach inst [$block getInsts] {
  if { [string match u_regfile.* [$inst getName]] } {
    $group addInst $inst
    incr count
  }
}
puts "regions: $count registers in register_file"
