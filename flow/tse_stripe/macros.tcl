# The macros stand upright in columns, so that every pin channel runs north
# to south and opens on the logic below it: the macros block Metal1 to
# Metal4 and Metal5 runs east to west, so no signal crosses a macro north to
# south. The five timestamp banks fill the north part of the core, in two
# mirrored pairs (pins east over pins west) around a shared channel and the
# fifth bank beside a channel of its own at the west edge. The state pair
# stands in the south-west corner around its channel, its top below the
# banks by the room that the west channel's wires need to turn east.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

proc macros_under {block master_pattern hierarchy} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match "$hierarchy*" $name]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

set banks [macros_under $block RM_IHPSG13_1P_256x64* u_surface]
set state [macros_under $block RM_IHPSG13_1P_256x64* u_state]
if {[llength $banks] != 5 || [llength $state] != 2} {
  error "expected 5 timestamp banks under u_surface and 2 state banks under u_state, found [llength $banks] and [llength $state]"
}

# upright, R90 has the pins on the east edge and R270 on the west edge
set master [[$block findInst [lindex $banks 0]] getMaster]
set width [expr {[$master getHeight] / double($micron)}]
set height [expr {[$master getWidth] / double($micron)}]

# the single channel takes what the pair channels leave of the core's width
set pair_channel $::env(STACK_PAIR_CHANNEL)
set single_channel [expr {[$core dx] / double($micron) - 5 * $width - 2 * $pair_channel}]
if {$single_channel < $::env(STACK_SINGLE_CHANNEL)} {
  error "single channel of $single_channel um, under $::env(STACK_SINGLE_CHANNEL) um"
}

# west to east: macro, orientation and the space east of it
set row [list \
  [lindex $banks 4] R270 0 \
  [lindex $banks 3] R90 $pair_channel \
  [lindex $banks 2] R270 0 \
  [lindex $banks 1] R90 $pair_channel \
  [lindex $banks 0] R270 0]
set x [expr {$core_left + $single_channel}]
set y [expr {$core_top - $height}]
foreach {name orientation space} $row {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $width + $space}]
}

set x $core_left
foreach name $state orientation {R90 R270} {
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $width + $::env(STACK_STATE_CHANNEL)}]
}
