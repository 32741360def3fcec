# The grid generator trims the spine's TopMetal1 straps at their last via,
# short of each partition, whose supply pins reach its south edge at the
# same places. Each gap is closed with TopMetal1 of the strap's own width,
# so that the two straps form one line.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set metal [[ord::get_db_tech] findLayer TopMetal1]
set reach [expr {int(40 * $micron)}]

set joins 0
set missed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tse_stripe"} continue
  set bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    set swire [lindex [$net getSWires] 0]

    # the spine's straps of this net that end just south of the partition
    set ends [dict create]
    foreach wiring [$net getSWires] {
      foreach box [$wiring getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $metal || [$box getDY] <= [$box getDX]} continue
        if {[$box yMax] <= $bottom && [$box yMax] > $bottom - $reach} {
          dict set ends [list [$box xMin] [$box xMax]] [$box yMax]
        }
      }
    }
    set joined [dict create]

    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $metal} continue
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        [$inst getTransform] apply $rect
        if {[$rect yMin] > $bottom} continue
        set key [list [$rect xMin] [$rect xMax]]
        if {[dict exists $joined $key]} continue
        dict set joined $key 1
        if {![dict exists $ends $key]} {
          incr missed
          continue
        }
        odb::dbSBox_create $swire $metal [$rect xMin] [dict get $ends $key] [$rect xMax] [expr {$bottom + $micron}] STRIPE
        incr joins
      }
    }
  }
}
puts "partition joins: $joins TopMetal1 pins continued into the spine, $missed without a spine strap below"
if {$joins == 0} {
  error "no partition supply pin joins the spine's grid"
}
