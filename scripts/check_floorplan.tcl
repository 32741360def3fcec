# Holds a placed level (LEVEL, its design DESIGN where that is another
# name, its DEF and the LEFS it needs) and its flow settings to the
# floorplan and scan targets; prints each finding and exits 1 on any.

set level $env(LEVEL)
set design $level
if {[info exists env(DESIGN)]} {
  set design $env(DESIGN)
}
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc um {value} {
  global micron
  format %.1f [expr {$value / $micron}]
}

# flow settings, as the level's config.mk gives them with the files that
# it includes
proc read_settings {path} {
  global settings
  set config [open $path]
  foreach line [split [read $config] \n] {
    if {[regexp {^include\s+(\S+)\s*$} $line -> included]} {
      read_settings $included
    } elseif {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $config
}
set settings [dict create]
read_settings flow/$level/config.mk
set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]

# routing layers: signals on Metal2 to Metal5, supply pins on one top layer
if {[dict get $settings MAX_ROUTING_LAYER] ne "Metal5" || [dict get $settings MIN_ROUTING_LAYER] ne "Metal2"} {
  fail "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not Metal2 to Metal5"
}
set supply_layer [dict get {tse_stripe TopMetal1 tse_top TopMetal2} $design]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$supply && $layer ne $supply_layer} {
        fail "supply pin [$bterm getName] on $layer, not $supply_layer"
      }
      if {!$supply && $layer ni {Metal2 Metal3 Metal4 Metal5}} {
        fail "signal pin [$bterm getName] on $layer"
      }
    }
  }
}

# macros: kind, count and orientation by their place in the floorplan
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc macros_matching {pattern} {
  global macros
  lsort -dictionary [lmap inst $macros { if {[string match $pattern [$inst getName]]} { $inst getName } else continue }]
}
if {$design eq "tse_stripe"} {
  set expected [dict create]
  # upright macros, each pin column facing its channel
  foreach name [macros_matching u_surface*] orient {R270 R90 R270 R90 R270} {
    dict set expected $name $orient
  }
  foreach name [macros_matching u_state*] orient {R90 R270} {
    dict set expected $name $orient
  }
  set count 7
} else {
  set expected [dict create]
  foreach name [macros_matching u_ev_fifo*] {
    dict set expected $name R0
  }
  foreach name [macros_matching u_stripe*] {
    dict set expected $name R0
  }
  set count 6
}
if {[llength $macros] != $count || [dict size $expected] != $count} {
  fail "[llength $macros] macros, [dict size $expected] of them where the floorplan expects them, not $count"
}
foreach inst $macros {
  set name [$inst getName]
  if {[dict exists $expected $name] && [$inst getOrient] ne [dict get $expected $name]} {
    fail "$name in [$inst getOrient], not [dict get $expected $name]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
}
if {$design eq "tse_top"} {
  set west 0
  foreach name [macros_matching u_stripe*] {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < $west} {
      fail "$name is not east of the partition before it"
    }
    if {$west > 0 && [$box xMin] - $west >= 40 * $micron} {
      fail "channel of [um [expr {[$box xMin] - $west}]] um west of $name, not under 40 um"
    }
    set west [$box xMax]
  }
}

# supply grid: Metal1 rails, Metal5 straps east to west, TopMetal1 straps
# north to south at a 20 um pitch per rail, and at the top TopMetal2 straps
# east to west; Metal5 over every SRAM supply bar that runs east to west,
# with Via4 to it
proc via_cut_layer {box} {
  set via [$box getBlockVia]
  if {$via ne "NULL"} {
    set params [$via getViaParams]
    set layer [$params getCutLayer]
    if {$layer ne "NULL"} {
      return [$layer getName]
    }
    foreach shape [$via getBoxes] {
      if {[[$shape getTechLayer] getType] eq "CUT"} {
        return [[$shape getTechLayer] getName]
      }
    }
  }
  set via [$box getTechVia]
  if {$via ne "NULL"} {
    foreach shape [$via getBoxes] {
      if {[[$shape getTechLayer] getType] eq "CUT"} {
        return [[$shape getTechLayer] getName]
      }
    }
  }
  return none
}
set m5_width [expr {[dict get $settings M5_STRAP_WIDTH] * $micron}]
set supply_layers [dict create tse_stripe {Metal1 Metal5 TopMetal1} tse_top {Metal1 Metal5 TopMetal1 TopMetal2}]
set m5_area 0.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  set shapes [dict create]
  set cuts [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict lappend cuts [via_cut_layer $box] $box
        continue
      }
      dict lappend shapes [[$box getTechLayer] getName] $box
    }
  }
  foreach layer [dict get $supply_layers $design] {
    if {![dict exists $shapes $layer]} {
      fail "$net_name has no straps on $layer"
    }
  }
  foreach layer [dict keys $shapes] {
    if {$layer ni [dict get $supply_layers $design]} {
      fail "$net_name has straps on $layer, outside the grid's layers"
    }
  }
  if {![dict exists $shapes Metal5] || ![dict exists $shapes TopMetal1]} continue

  # Metal5 straps run east to west at the set width
  set straps 0
  foreach box [dict get $shapes Metal5] {
    if {[$box getDX] < 10 * $micron} continue
    if {[$box getDY] > [$box getDX]} {
      fail "$net_name Metal5 strap at ([um [$box xMin]], [um [$box yMin]]) runs north to south"
    }
    if {[$box getDY] < $m5_width - 1} {
      fail "$net_name Metal5 strap at ([um [$box xMin]], [um [$box yMin]]) is [um [$box getDY]] um wide"
    }
    set m5_area [expr {$m5_area + double([$box getDX]) * [$box getDY]}]
    incr straps
  }
  if {$straps < 20} {
    fail "$net_name has $straps Metal5 straps"
  }

  # TopMetal1 straps north to south, 20 um apart
  set columns {}
  foreach box [dict get $shapes TopMetal1] {
    if {[$box getDY] < 100 * $micron} continue
    if {[$box getDX] > [$box getDY]} {
      fail "$net_name TopMetal1 strap at ([um [$box xMin]], [um [$box yMin]]) runs east to west"
    }
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set columns [lsort -integer -unique $columns]
  set pitches [dict create]
  foreach a [lrange $columns 0 end-1] b [lrange $columns 1 end] {
    dict incr pitches [expr {$b - $a}]
  }
  set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $pitches] 0]
  if {$common != 20 * $micron} {
    fail "$net_name TopMetal1 straps mostly [um $common] um apart, not 20 um"
  }
  if {$design eq "tse_stripe"} {
    foreach box [dict get $shapes TopMetal1] {
      if {[$box getDY] >= 100 * $micron && ([$box yMin] != [$die yMin] || [$box yMax] != [$die yMax])} {
        fail "$net_name TopMetal1 pin at x [um [$box xMin]] does not reach both edges of the die"
        break
      }
    }
  }

  # at the top, every TopMetal1 supply pin of a partition goes on south into
  # the spine as a strap of the top's
  set spine_ends [dict create]
  foreach box [dict get $shapes TopMetal1] {
    if {[$box getDY] > [$box getDX]} {
      dict set spine_ends [list [$box xMin] [$box xMax] [$box yMax]] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tse_stripe"} continue
    set bottom [[$inst getBBox] yMin]
    set pins 0
    set joined 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} continue
      foreach {layer rect} [join [$iterm getGeometries]] {
        if {[$layer getName] ne "TopMetal1" || [$rect yMin] != $bottom || [$rect dy] < 100 * $micron} continue
        incr pins
        if {[dict exists $spine_ends [list [$rect xMin] [$rect xMax] [expr {$bottom + int($micron)}]]]} {
          incr joined
        }
      }
    }
    if {$pins == 0 || $joined < $pins} {
      fail "[$inst getName] $net_name: $joined of $pins TopMetal1 supply pins go on into the spine"
    }
  }

  # SRAM supply bars that run east to west: a Metal5 strap along each, and
  # Via4 on it, both centred on the bar
  set strap_at [dict create]
  foreach box [dict get $shapes Metal5] {
    dict lappend strap_at [expr {([$box yMin] + [$box yMax]) / 2}] $box
  }
  set via_at [dict create]
  if {[dict exists $cuts Via4]} {
    foreach box [dict get $cuts Via4] {
      dict lappend via_at [expr {([$box yMin] + [$box yMax]) / 2}] $box
    }
  }
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set bars 0
    set covered 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} continue
      foreach {layer rect} [join [$iterm getGeometries]] {
        if {[$layer getName] ne "Metal4" || [$rect dx] <= [$rect dy]} continue
        incr bars
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        set strap 0
        set vias 0
        if {[dict exists $strap_at $centre]} {
          foreach box [dict get $strap_at $centre] {
            set overlap [expr {min([$box xMax], [$rect xMax]) - max([$box xMin], [$rect xMin])}]
            if {$overlap >= [$rect dx] - 2 * $micron} {
              set strap 1
            }
          }
        }
        if {[dict exists $via_at $centre]} {
          foreach box [dict get $via_at $centre] {
            if {[$box xMin] >= [$rect xMin] && [$box xMax] <= [$rect xMax]} {
              set vias 1
            }
          }
        }
        if {$strap && $vias} {
          incr covered
        }
      }
    }
    if {$bars && $covered < $bars} {
      fail "[$inst getName] $net_name: [expr {$bars - $covered}] of $bars east-west supply bars lack a Metal5 strap with Via4"
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "Metal5 straps cover %.1f%% of the core" [expr {100.0 * $m5_area / $core_area}]]

# keep-outs: no cell within a halo of a macro, except at the core's edge
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[$inst getPlacementStatus] eq "NONE"} {
    fail "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  foreach macro $macros {
    set keep [$macro getBBox]
    set dx [expr {max([$keep xMin] - [$box xMax], [$box xMin] - [$keep xMax])}]
    set dy [expr {max([$keep yMin] - [$box yMax], [$box yMin] - [$keep yMax])}]
    if {max($dx, $dy) < ($halo - 0.01) * $micron} {
      fail "[$inst getName] [um [expr {max($dx, $dy)}]] um from [$macro getName], inside the halo of $halo um"
    }
  }
}

# utilization of the placeable area: the core less macros with their
# halos and less hard and soft blockages
set free [expr {double([$core dx]) * [$core dy]}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - $halo * $micron)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $halo * $micron)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo * $micron)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo * $micron)}]
  set free [expr {$free - double($x1 - $x0) * ($y1 - $y0)}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free [expr {$free - double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "utilization %.1f%% of %.3f mm2 placeable" $utilization [expr {$free / $micron / $micron / 1e6}]]
if {$design eq "tse_stripe" && abs($utilization - 63.0) > 10.0} {
  fail [format "utilization %.1f%%, not 63%% within 10 points" $utilization]
}
if {$utilization > 73.0} {
  fail [format "utilization %.1f%%, over 73%%" $utilization]
}

# pin sides, and the sensor interface's pin order at the top
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    fail "$name is not placed"
    continue
  }
  set wanted south
  if {$design eq "tse_top" && [regexp {^(ring_|rst_n|test_mode|scan_)} $name]} {
    set wanted west
  }
  if {[side $bterm] ne $wanted} {
    fail "$name on the [side $bterm] edge, not $wanted"
  }
  if {[regexp {^(ev_|feat_)} $name]} {
    lappend order [list [[lindex [$bterm getBPins] 0] getBBox] $name]
  }
}
if {$design eq "tse_top"} {
  set sensor {ev_valid ev_ready}
  for {set bit 63} {$bit >= 0} {incr bit -1} { lappend sensor "ev_data\[$bit\]" }
  lappend sensor feat_valid feat_ready feat_last
  for {set bit 63} {$bit >= 0} {incr bit -1} { lappend sensor "feat_data\[$bit\]" }
  set placed [lmap pin [lsort -integer -index 0 [lmap entry $order { list [[lindex $entry 0] xMin] [lindex $entry 1] }]] { lindex $pin 1 }]
  if {$placed ne $sensor} {
    fail "stream pins out of the sensor interface's order"
  }
  set clock [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  if {abs(([$clock xMin] + [$clock xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) > 0.05 * [$die dx]} {
    fail "clk is not at the middle of the south edge"
  }
}

# scan: every flip-flop is a scan flip-flop in exactly one chain, a chain
# stays in one clock domain, and none ends on a synchronizer's first stage
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach pin {CLK A} {
        if {[$inst findITerm $pin] ne "NULL"} {
          set next [[$inst findITerm $pin] getNet]
          break
        }
      }
    }
    set net $next
  }
  return none
}

# the scan inputs and ports that a net reaches through repair's buffers and
# inverter pairs; an odd number of inverters on the way is a finding
proc scan_reach {net} {
  set loads {}
  set ports {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    if {!$inverted} {
      lappend ports {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        if {$inverted} {
          fail "the scan path into [$inst getName] is inverted"
        }
        lappend loads $inst
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  list $loads $ports
}

set chained [dict create]
foreach entry [dict get $settings SCAN_CHAINS] {
  lassign [split $entry :] clock numbers
  foreach chain [split $numbers ,] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last NULL
    while {1} {
      lassign [scan_reach $net] next ports
      if {[llength $next] > 1} {
        fail "chain $chain forks at [$net getName]"
        break
      }
      if {![llength $next]} break
      set last [lindex $next 0]
      if {[dict exists $chained $last]} {
        fail "chain $chain meets [$last getName] again"
        break
      }
      dict set chained $last $chain
      if {[clock_port [$last findITerm CLK]] ne $clock} {
        fail "chain $chain on $clock takes [$last getName] of [clock_port [$last findITerm CLK]]"
      }
      set net [[$last findITerm Q] getNet]
      incr length
    }
    if {"scan_out\[$chain\]" ni $ports} {
      fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "NULL"} {
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        fail "chain $chain ends on [$last getName], a first synchronizer stage"
      }
    }
    puts "chain $chain on $clock: $length flip-flops"
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master] || [string match sg13g2_dfrbpq* $master]} {
    fail "[$inst getName] is $master, not a scan flip-flop"
  }
  if {[string match sg13g2_sdfrbpq* $master] && ![dict exists $chained $inst]} {
    fail "[$inst getName] is in no chain"
  }
}

if {$failures} {
  puts "check_floorplan $level: $failures findings"
  exit 1
}
puts "check_floorplan $level: pass"
