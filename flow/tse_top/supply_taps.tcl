# The chip ring feeds each rail at six taps on TopMetal2: three on the north
# edge, on the rail's northmost strap at a sixth, a half and five sixths of
# the width, and three on the east edge, at the east ends of the rail's
# lowest, middle and highest straps over the spine. These are the top's only
# supply pins. The east taps go to the spine because its grid joins the one
# over the partitions only through the narrow channels between them, and the
# spine draws its current farthest from the north edge.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[$block getTech] findLayer TopMetal2]
set tap [expr {int(20 * $micron)}]

# the spine ends where the partitions begin
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tse_stripe"} {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box getDX] > [$box getDY]} {
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "no TopMetal2 straps on $net_name"
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  set north [lindex [lsort -integer -index 0 -decreasing $straps] 0]
  lassign $north low high
  foreach share {1 3 5} {
    # on a whole micron, so that the pin lies on the manufacturing grid
    set x [expr {([$die xMin] + $share * [$die dx] / 6) / $micron * $micron}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$x - $tap / 2}] $low [expr {$x + $tap / 2}] $high
    $pin setPlacementStatus FIRM
  }

  # a strap may come in pieces, so take each one's east end
  set east_ends [dict create]
  foreach strap $straps {
    lassign $strap low high left right
    if {$high > $spine_top} continue
    if {![dict exists $east_ends [list $low $high]] || $right > [dict get $east_ends [list $low $high]]} {
      dict set east_ends [list $low $high] $right
    }
  }
  set spine [lsort -integer -index 0 [lmap {key right} $east_ends {list {*}$key 0 $right}]]
  if {[llength $spine] < 3} {
    error "$net_name has [llength $spine] TopMetal2 straps over the spine, fewer than its three east taps"
  }
  foreach index [list 0 [expr {[llength $spine] / 2}] end] {
    lassign [lindex $spine $index] low high left right
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$right - $tap}] $low $right $high
    $pin setPlacementStatus FIRM
  }
  puts "supply: $net_name taps at [llength [$bterm getBPins]] places on TopMetal2"
}
