# The register bus's stage (u_bus_stage) stands in a region of the spine
# near the middle of the die, BUS_STAGE_REGION (x1 y1 x2 y2, um), so that
# the four partitions' read data meet halfway and only the selected word
# runs on to u_cfg at the west end.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign $::env(BUS_STAGE_REGION) x1 y1 x2 y2
set members [lmap inst [$block getInsts] {
  expr {[string match u_bus_stage.* [$inst getName]] ? $inst : [continue]}
}]
if {![llength $members]} {
  error "no cell of u_bus_stage found"
}
set region [odb::dbRegion_create $block bus_stage]
odb::dbBox_create $region [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
  [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region bus_stage]
foreach inst $members {
  $group addInst $inst
}
puts "bus stage: [llength $members] cells in ($x1 $y1) ($x2 $y2) um"
