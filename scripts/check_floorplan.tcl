# Holds a placed level (LEVEL, its DEF and the LEFS it needs) and its flow
# settings to the floorplan and scan targets; prints each finding and exits
# 1 on any.

set level $env(LEVEL)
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

# flow settings, as the level's config.mk gives them
set settings [dict create]
set config [open flow/$level/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]

# routing layers: signals on Metal2 to Metal5, supply pins on one top layer
if {[dict get $settings MAX_ROUTING_LAYER] ne "Metal5" || [dict get $settings MIN_ROUTING_LAYER] ne "Metal2"} {
  fail "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not Metal2 to Metal5"
}
set supply_layer [dict get {tse_stripe TopMetal1 tse_top TopMetal2} $level]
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
if {$level eq "tse_stripe"} {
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
if {$level eq "tse_top"} {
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
if {$level eq "tse_stripe" && abs($utilization - 63.0) > 10.0} {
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
  if {$level eq "tse_top" && [regexp {^(ring_|rst_n|test_mode|scan_)} $name]} {
    set wanted west
  }
  if {[side $bterm] ne $wanted} {
    fail "$name on the [side $bterm] edge, not $wanted"
  }
  if {[regexp {^(ev_|feat_)} $name]} {
    lappend order [list [[lindex [$bterm getBPins] 0] getBBox] $name]
  }
}
if {$level eq "tse_top"} {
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
