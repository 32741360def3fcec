foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 20.0}]

proc find_object {kind name} {
  foreach form [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set object [$::block find$kind $form]
    if {$object ne "NULL"} {
      return $object
    }
  }
  puts "FAIL change picture: no [string tolower $kind] $name in $::env(DEF)"
  exit 1
}

set cells {}
set channel [open $::env(TABLE)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq "" || [string match instance,* $line]} continue
  set name [lindex [split $line ,] 0]
  if {$name ni $cells} {
    lappend cells $name
  }
}
close $channel
set channel [open $::env(NETS)]
set nets [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
if {![llength $cells] || ![llength $nets]} {
  puts "FAIL change picture: no cells or no nets"
  exit 1
}

# area of every cell on the nets
set boxes {}
foreach name $nets {
  foreach iterm [[find_object Net $name] getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
}
set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set die [$block getDieArea]
set area [list [expr {max([$die xMin] / $micron, $left / $micron - $margin)}] \
  [expr {max([$die yMin] / $micron, $bottom / $micron - $margin)}] \
  [expr {min([$die xMax] / $micron, $right / $micron + $margin)}] \
  [expr {min([$die yMax] / $micron, $top / $micron + $margin)}]]
puts [format "%d cells and %d nets, from (%.1f, %.1f) to (%.1f, %.1f) um" [llength $cells] [llength $nets] {*}$area]

gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
foreach name $cells {
  select -type Inst -name [[find_object Inst $name] getName] -highlight 1
}
foreach name $nets {
  select -type Net -name [[find_object Net $name] getName] -highlight 2
}
save_image -area $area -width $::env(WIDTH) $::env(PNG)
exit
