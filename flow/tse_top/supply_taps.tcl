# The chip ring feeds each rail at six taps on TopMetal2: three on the north
# edge, each running from the rail's northmost strap to the die's edge, and
# three on the east edge, at the east ends of the rail's lowest, middle and
# highest straps over the spine. These are the top's only supply pins. The
# ring has no metal above TopMetal2, so the north VSS taps, whose strap lies
# south of VDD's, cross VDD's northmost strap through cuts in it. The cuts
# lie over the channels between the partitions, where that strap has no via
# down to a partition pin to lose; the north VDD taps stand near a sixth, a
# half and five sixths of the width, each over a partition.

# hooks are sourced inside a procedure, so the procedure below uses globals
set block [ord::get_db_block]
set ::micron [$block getDbUnitsPerMicron]
set ::die [$block getDieArea]
set ::tap [expr {int(20 * $::micron)}]
set micron $::micron
set die $::die
set tap $::tap
set layer [[$block getTech] findLayer TopMetal2]

# the spine ends where the partitions begin
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tse_stripe"} {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}

set gap [expr {int(5 * $micron)}]
set ::channels {}
set partitions [lsort -integer [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "tse_stripe" ? [[$inst getBBox] xMin] : [continue]}
}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tse_stripe"} continue
  set east [[$inst getBBox] xMax]
  foreach west $partitions {
    if {$west > $east && $west - $east < 40 * $micron} {
      lappend ::channels [list $east $west]
    }
  }
}
if {[llength $::channels] != 3} {
  error "expected 3 channels between the partitions, found [llength $::channels]"
}
set ::channels [lsort -integer -index 0 $::channels]

proc north_taps {net_name} {
  # on a whole micron, so that the pin lies on the manufacturing grid
  if {$net_name eq "VSS"} {
    return [lmap channel $::channels {
      lassign $channel east west
      expr {($east + $west) / 2 / $::micron * $::micron}
    }]
  }
  lmap share {1 3 5} {
    set x [expr {([$::die xMin] + $share * [$::die dx] / 6) / $::micron * $::micron}]
    foreach channel $::channels {
      lassign $channel east west
      if {$x + $::tap > $east && $x - $::tap < $west} {
        set x [expr {($east - 2 * $::tap) / $::micron * $::micron}]
      }
    }
    set x
  }
}

# each rail's northmost strap
set northmost [dict create]
foreach net_name {VDD VSS} {
  set low 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY] && [$box yMin] > $low} {
        set low [$box yMin]
        set high [$box yMax]
      }
    }
  }
  dict set northmost $net_name [list $low $high]
}

# cut every strap that lies north of the other rail's northmost strap where
# that rail's taps cross it
set cuts 0
foreach {net_name other} {VDD VSS VSS VDD} {
  lassign [dict get $northmost $other] other_low other_high
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $other_high} continue
      set gaps {}
      foreach x [north_taps $other] {
        set left [expr {$x - $tap / 2 - $gap}]
        set right [expr {$x + $tap / 2 + $gap}]
        if {[$box xMax] > $left && [$box xMin] < $right} {
          lappend gaps [list $left $right]
        }
      }
      if {![llength $gaps]} continue
      if {[$box isVia]} {
        odb::dbSBox_destroy $box
        incr cuts
        continue
      }
      if {[$box getTechLayer] ne $layer} continue
      set pieces {}
      set from [$box xMin]
      foreach span [lsort -integer -index 0 $gaps] {
        lassign $span left right
        if {$left > $from} { lappend pieces [list $from $left] }
        set from [expr {max($from, $right)}]
      }
      if {[$box xMax] > $from} { lappend pieces [list $from [$box xMax]] }
      set y0 [$box yMin]
      set y1 [$box yMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        lassign $piece x0 x1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
      }
      incr cuts
    }
  }
}
puts "supply: $cuts strap pieces and vias cut out for the north taps"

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

  lassign [dict get $northmost $net_name] low high
  set swire [lindex [$net getSWires] 0]
  foreach x [north_taps $net_name] {
    odb::dbSBox_create $swire $layer [expr {$x - $tap / 2}] $low [expr {$x + $tap / 2}] [$die yMax] STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$x - $tap / 2}] $low [expr {$x + $tap / 2}] [$die yMax]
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
