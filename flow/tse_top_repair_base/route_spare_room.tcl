# Before the fill cells of the 1.7 top at 156.25 MHz: the blockage that
# kept SPARE_ROOM free of cells goes (flow/tse_top_repair_base/
# place_spare_room.tcl), so that the spare stage finds that room and
# places a cluster in it. Only a blockage of exactly that box is taken.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set want [lmap value $::env(SPARE_ROOM) {expr {round($value * $micron)}}]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $want} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  error "spare room: $removed blockages of ($::env(SPARE_ROOM)) um, not 1"
}
puts "spare room: blockage removed"
