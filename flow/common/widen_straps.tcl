source $::env(SCRIPTS_DIR)/load.tcl
load_design straps_start.odb straps_start.sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set layer_name $::env(STRAP_LAYER)
set from [expr {round($::env(STRAP_FROM_WIDTH) * $micron)}]
set to [expr {round($::env(STRAP_TO_WIDTH) * $micron)}]
set report [open $::env(STRAP_REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
}

# a strap or pin box widened about its centre across the strap
proc widened {box} {
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set grow [expr {($::to - $::from) / 2}]
  if {[$box getDX] == $::from && [$box getDY] != $::from} {
    return [list [expr {$x1 - $grow}] $y1 [expr {$x2 + $grow}] $y2]
  }
  if {[$box getDY] == $::from && [$box getDX] != $::from} {
    return [list $x1 [expr {$y1 - $grow}] $x2 [expr {$y2 + $grow}]]
  }
  return {}
}

# every wire of the supply nets on the strap layer, and the pins on it
set die [$block getDieArea]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wires 0
  set others 0
  foreach swire [$net getSWires] {
    set boxes {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes $box
    }
    foreach box $boxes {
      set rect [widened $box]
      if {$rect eq {}} {
        incr others
        continue
      }
      lassign $rect x1 y1 x2 y2
      if {$x1 < [$die xMin] || $x2 > [$die xMax] || $y1 < [$die yMin] || $y2 > [$die yMax]} {
        error "$name strap at [$box xMin] [$box yMin] would leave the die once widened"
      }
      odb::dbSBox_create $swire [$box getTechLayer] $x1 $y1 $x2 $y2 [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr wires
    }
  }
  if {$others > 0} {
    error "$name has $others wires on $layer_name that are not [expr {$from / double($micron)}] um straps"
  }

  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set shapes {}
      set keep 1
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ne $layer_name} {
          set keep 0
          break
        }
        set rect [widened $box]
        if {$rect eq {}} {
          error "$name pin box at [$box xMin] [$box yMin] on $layer_name is not a [expr {$from / double($micron)}] um strap end"
        }
        lappend shapes $layer $rect
      }
      if {!$keep || $shapes eq {}} continue
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach {layer rect} $shapes {
        odb::dbBox_create $bpin $layer {*}$rect
        incr pins
      }
      $bpin setPlacementStatus $status
    }
  }
  note "$name: $wires $layer_name wires and $pins pin shapes widened from [expr {$from / double($micron)}] to [expr {$to / double($micron)}] um"
}

close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
