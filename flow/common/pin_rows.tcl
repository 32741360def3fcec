proc port_bits {name {order increasing}} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 -$order $bits] { lindex $bit 1 }]
}

# Places the ports in order along one edge, from $start at $pitch (um):
# west to east on the south edge, south to north on the west edge.
proc place_pin_row {edge start pitch ports} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set at $start
  foreach port $ports {
    switch $edge {
      south {
        place_pin -pin_name $port -layer Metal2 -force_to_die_boundary \
          -location [list $at [expr {[$die yMin] / double($micron)}]]
      }
      west {
        place_pin -pin_name $port -layer Metal3 -force_to_die_boundary \
          -location [list [expr {[$die xMin] / double($micron)}] $at]
      }
    }
    set at [expr {$at + $pitch}]
  }
  return $at
}
