# Metal5 straps east to west, after the grid generator has built the Metal1
# rails, the TopMetal1 straps and their via stacks.
#
# Over the logic each strap lies on a Metal1 rail of its own net, so that it
# merges with the Metal5 landing of every via stack from that rail to a
# TopMetal1 strap of the same net, and needs no vias of its own. Over an
# upright SRAM each strap lies on one of its Metal4 supply bars, which run
# east to west once the macro is rotated, and joins it through a Via4 array
# along the bar; the bar's own stacks to TopMetal1 join the strap above.

# hooks are sourced inside a procedure, so the procedures below use globals
set ::block [ord::get_db_block]
set ::tech [ord::get_db_tech]
set ::micron [$::block getDbUnitsPerMicron]
set ::metal4 [$::tech findLayer Metal4]
set ::metal5 [$::tech findLayer Metal5]
set block $::block
set tech $::tech
set metal4 $::metal4
set metal5 $::metal5

proc dbu {value} {
  return [expr {int(round($value * $::micron))}]
}

set logic_width [dbu $::env(M5_STRAP_WIDTH)]
set logic_rows $::env(M5_STRAP_ROWS)
set bar_width [dbu $::env(M5_BAR_STRAP_WIDTH)]
set clearance [dbu 2.0]

proc swire_of {net_name} {
  set net [$::block findNet $net_name]
  set swires [$net getSWires]
  if {![llength $swires]} {
    error "no special wiring on $net_name"
  }
  return [lindex $swires 0]
}

# Via4 arrays, one block via for each cut count
set ::via4_cut [dbu 0.19]
set ::via4_space [dbu 0.29]
set ::via4_enclosure [dbu 0.1]
proc via4_array {rows cols} {
  set name "m5strap_via4_${rows}x${cols}"
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $::block $name]
  set params [$via getViaParams]
  $params setBottomLayer $::metal4
  $params setCutLayer [$::tech findLayer Via4]
  $params setTopLayer $::metal5
  $params setXCutSize $::via4_cut
  $params setYCutSize $::via4_cut
  $params setXCutSpacing $::via4_space
  $params setYCutSpacing $::via4_space
  $params setXBottomEnclosure $::via4_enclosure
  $params setYBottomEnclosure $::via4_enclosure
  $params setXTopEnclosure $::via4_enclosure
  $params setYTopEnclosure $::via4_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  $via setViaParams $params
  return $via
}

proc cut_count {length} {
  set pitch [expr {$::via4_cut + $::via4_space}]
  return [expr {($length - 2 * $::via4_enclosure + $::via4_space) / $pitch}]
}

# keep-outs on Metal5: macros, hardened blocks and signal pins
set ::keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend ::keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}

# pieces of the span x_min..x_max at band y_min..y_max that clear every keep-out
proc clear_spans {x_min x_max y_min y_max} {
  set spans [list [list $x_min $x_max]]
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky1 <= $y_min || $ky0 >= $y_max} continue
    set next {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$kx1 <= $sx0 || $kx0 >= $sx1} {
        lappend next $span
        continue
      }
      if {$kx0 > $sx0} {
        lappend next [list $sx0 $kx0]
      }
      if {$kx1 < $sx1} {
        lappend next [list $kx1 $sx1]
      }
    }
    set spans $next
  }
  return $spans
}

# logic straps on the rails of every M5_STRAP_ROWS-th row boundary, VDD and
# VSS alternating at half that pitch
set core [$block getCoreArea]
set rails {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rails [$box yMin] [$box yMax]
}
set rails [lsort -integer -unique $rails]
set rail_net [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne [$tech findLayer Metal1]} continue
      if {[$box getDX] > [$box getDY]} {
        dict set rail_net [expr {([$box yMin] + [$box yMax]) / 2}] $net_name
      }
    }
  }
}
set logic_straps 0
set half [expr {$logic_rows / 2}]
for {set index $half} {$index < [llength $rails]} {incr index $half} {
  set y [lindex $rails $index]
  if {![dict exists $rail_net $y]} continue
  set net_name [dict get $rail_net $y]
  set y_min [expr {$y - $logic_width / 2}]
  set y_max [expr {$y_min + $logic_width}]
  foreach span [clear_spans [$core xMin] [$core xMax] $y_min $y_max] {
    lassign $span x0 x1
    if {$x1 - $x0 < [dbu 10]} continue
    odb::dbSBox_create [swire_of $net_name] $metal5 $x0 $y_min $x1 $y_max STRIPE
    incr logic_straps
  }
}

# SRAM bars: one strap over each bar position across the macro, and Via4
# along every bar under it, in the stretches between the via stacks that
# the grid generator has already put on the bar
proc on_grid {value} {
  return [expr {($value / 5) * 5}]
}
set via4_boxes [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getViaParams] getCutLayer] ne [$tech findLayer Via4]} continue
      lappend via4_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set bar_straps 0
set bar_vias 0
set gap [dbu 1.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
  set box [$inst getBBox]
  set positions [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach {layer rect} [join [$iterm getGeometries]] {
      # only bars that run east to west
      if {$layer ne $metal4 || [$rect dx] <= [$rect dy]} continue
      set centre [on_grid [expr {([$rect yMin] + [$rect yMax]) / 2}]]
      dict lappend positions [list $centre [$net getName]] [list [$rect xMin] [$rect xMax]]
    }
  }
  set stacks [lmap via $via4_boxes {
    lassign $via x0 y0 x1 y1
    expr {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax] ? $via : [continue]}
  }]
  dict for {key bars} $positions {
    lassign $key centre net_name
    set y_min [expr {$centre - $bar_width / 2}]
    set y_max [expr {$y_min + $bar_width}]
    set swire [swire_of $net_name]
    odb::dbSBox_create $swire $metal5 [on_grid [expr {[$box xMin] + [dbu 0.5]}]] $y_min \
      [on_grid [expr {[$box xMax] - [dbu 0.5]}]] $y_max STRIPE
    incr bar_straps
    set rows [cut_count $bar_width]
    foreach bar $bars {
      lassign $bar x0 x1
      set spans [list [list [expr {$x0 + $gap}] [expr {$x1 - $gap}]]]
      foreach via $stacks {
        lassign $via vx0 vy0 vx1 vy1
        if {$vy1 <= $y_min - $gap || $vy0 >= $y_max + $gap} continue
        set next {}
        foreach span $spans {
          lassign $span sx0 sx1
          if {$vx1 + $gap <= $sx0 || $vx0 - $gap >= $sx1} {
            lappend next $span
            continue
          }
          if {$vx0 - $gap > $sx0} { lappend next [list $sx0 [expr {$vx0 - $gap}]] }
          if {$vx1 + $gap < $sx1} { lappend next [list [expr {$vx1 + $gap}] $sx1] }
        }
        set spans $next
      }
      foreach span $spans {
        lassign $span sx0 sx1
        set cols [cut_count [expr {$sx1 - $sx0}]]
        if {$rows < 2 || $cols < 1} continue
        odb::dbSBox_create $swire [via4_array $rows $cols] [on_grid [expr {($sx0 + $sx1) / 2}]] $centre STRIPE
        incr bar_vias
      }
    }
  }
}
puts "metal5 straps: $logic_straps over the logic, $bar_straps over SRAM bars with $bar_vias Via4 arrays"
