# The four partitions stand side by side along the north edge of the core,
# stripe 0 at the west, with their pins facing the spine. The FIFO pair sits
# in the spine behind the event pins, lane 1 under the upper half of
# ev_data at the west, pins facing south toward the input register.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

proc instances_of {block master_pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set stripes [instances_of $block tse_stripe]
set fifos [instances_of $block RM_IHPSG13_2P_256x32*]
if {[llength $stripes] != 4 || [llength $fifos] != 2} {
  error "expected 4 partitions and 2 FIFO macros, found [llength $stripes] and [llength $fifos]"
}

# the channels share out what the core's width leaves
set master [[$block findInst [lindex $stripes 0]] getMaster]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
set channel [expr {floor(([$core dx] / double($micron) - 4 * $width) / 3 / 0.48) * 0.48}]
if {$channel >= 40.0} {
  error "channels of $channel um between partitions, not under 40 um"
}
set x $core_left
foreach name $stripes {
  place_macro -macro_name $name -location [list $x [expr {$core_top - $height}]] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $width + $channel}]
}

# No wire crosses a macro north to south, so the channel between the two
# macros carries the read data and the BIST bus north to the dispatcher,
# and the pair's east edge stops a channel short of the middle, where clk
# enters and the feature pins begin.
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}]
set y [expr {$core_bottom + $::env(SPINE_INPUT_BAND) + $halo}]
set x [expr {$middle - $::env(FIFO_CHANNEL)}]
foreach name $fifos {
  set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($micron)}]
  set x [expr {$x - $width}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x - $::env(FIFO_CHANNEL)}]

  # the read data and the BIST bus turn north at the macro's top edge,
  # where the placer leaves them a band free of cells beyond the halo
  set box [[$block findInst $name] getBBox]
  set band [expr {int(($halo + $::env(FIFO_TOP_BAND)) * $micron)}]
  set free [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]]
  $free setSoft
}
