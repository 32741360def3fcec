# The chip ring feeds each rail at six taps on TopMetal2: three on the north
# edge, on the rail's northmost strap at a sixth, a half and five sixths of
# the width, and three on the east edge, at the east ends of the rail's
# straps nearest a sixth, a half and five sixths of the height. These are the
# top's only supply pins.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[$block getTech] findLayer TopMetal2]
set tap [expr {int(20 * $micron)}]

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
    set x [expr {[$die xMin] + $share * [$die dx] / 6}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$x - $tap / 2}] $low [expr {$x + $tap / 2}] $high
    $pin setPlacementStatus FIRM
  }

  foreach share {1 3 5} {
    set y [expr {[$die yMin] + $share * [$die dy] / 6}]
    set nearest [lindex [lsort -integer -index 0 [lmap strap $straps {
      list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $y)}] {*}$strap
    }]] 0]
    lassign $nearest distance low high left right
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$right - $tap}] $low $right $high
    $pin setPlacementStatus FIRM
  }
  puts "supply: $net_name taps at [llength [$bterm getBPins]] places on TopMetal2"
}
