# The partition's abstract tells only part of the antenna story across its
# edge, so a net there can break the rule in the GDS while the router's
# check passes. Each partition input and each gate that a partition drives
# gets an antenna diode beside it before global routing.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
# rows stop 20 um short of a partition
set clearance [expr {int(24 * $micron)}]

proc add_diode {net x y name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $name
}

set diodes {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "tse_stripe"} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isInputSignal]} {
      lappend diodes [add_diode $net $x [expr {$y - $clearance}] partition_antenna_[llength $diodes]]
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      lappend diodes [add_diode $net $x $y partition_antenna_[llength $diodes]]
    }
  }
}

set_dont_touch [get_cells $diodes]
global_connect
detailed_placement
check_placement
puts "antennas: [llength $diodes] diodes at the partitions' edges"
