# A picture of a level's ECO cells in its layout (DEF, LEFS), WIDTH
# pixels wide, written to PNG: the area that holds every cell whose name
# matches one of PATTERNS and that lies within WITHIN (x1 y1 x2 y2 in um,
# default the die), with MARGIN um around it, and those cells highlighted.
# Wires and the power grid are left out, as in the level's own picture.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 20.0}]
set die [$block getDieArea]
set within [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[info exists ::env(WITHIN)]} {
  set within [lmap value $::env(WITHIN) { expr {round($value * $micron)} }]
}

# area of the matching cells
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set matched 0
  foreach pattern $::env(PATTERNS) {
    if {[string match $pattern $name]} {
      set matched 1
      break
    }
  }
  if {!$matched} continue
  set box [$inst getBBox]
  lassign $within x1 y1 x2 y2
  if {[$box xMin] < $x1 || [$box yMin] < $y1 || [$box xMax] > $x2 || [$box yMax] > $y2} continue
  if {$count == 0} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  } else {
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  incr count
}
if {$count == 0} {
  puts "FAIL eco cells picture: no cell matches $::env(PATTERNS) in $::env(DEF)"
  exit 1
}
set area [list [expr {max([$die xMin] / $micron, $left / $micron - $margin)}] \
  [expr {max([$die yMin] / $micron, $bottom / $micron - $margin)}] \
  [expr {min([$die xMax] / $micron, $right / $micron + $margin)}] \
  [expr {min([$die yMax] / $micron, $top / $micron + $margin)}]]
puts [format "%d cells from (%.1f, %.1f) to (%.1f, %.1f) um" $count {*}[lmap value [list $left $bottom $right $top] \
  { expr {$value / $micron} }]]

gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach pattern $::env(PATTERNS) {
  select -type Inst -name $pattern -highlight 1
}
save_image -area $area -width $::env(WIDTH) $::env(PNG)
exit
