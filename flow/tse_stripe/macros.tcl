# Timestamp banks stack in the north part of the core, flush with its west
# edge, in mirrored pairs: the upper bank of a pair has its pins down and the
# lower bank its pins up, so that both face one channel. The fifth bank sits
# over a channel of its own, and the state pair below the stack forms the
# same kind of pair. The routing strip runs beside the stack on the east,
# and cells fill the column beyond it.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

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

# north to south: macro, orientation and the space below it
set stack [list \
  [lindex $banks 0] R0 $::env(STACK_PAIR_CHANNEL) \
  [lindex $banks 1] MX $halo \
  [lindex $banks 2] R0 $::env(STACK_PAIR_CHANNEL) \
  [lindex $banks 3] MX $halo \
  [lindex $banks 4] R0 $::env(STACK_SINGLE_CHANNEL) \
  [lindex $state 0] R0 $::env(STACK_STATE_CHANNEL) \
  [lindex $state 1] MX 0]

set top $core_top
foreach {name orientation below} $stack {
  set inst [$block findInst $name]
  set height [expr {[[$inst getMaster] getHeight] / double($micron)}]
  set bottom [expr {$top - $height}]
  place_macro -macro_name $name -location [list $core_left $bottom] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  set top [expr {$bottom - $below}]
}

# the routing strip keeps placement out, but for buffers of repair
set last [$block findInst [lindex $state 1]]
set strip_left [expr {[[$last getBBox] xMax] + $halo * $micron}]
set strip_bottom [[$last getBBox] yMin]
set strip_right [expr {$strip_left + int($::env(STACK_STRIP_WIDTH) * $micron)}]
set strip [odb::dbBlockage_create $block $strip_left $strip_bottom $strip_right [$core yMax]]
$strip setSoft
