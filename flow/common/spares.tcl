source $::env(SCRIPTS_DIR)/load.tcl
load_design spares_start.odb spares_start.sdc
source $::env(PRE_FLOORPLAN_TCL)
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(SPARE_REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc um {value} {
  expr {$value / double($::micron)}
}

# start cells and fill
set start_cells {}
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  } else {
    lappend start_cells $inst
  }
}
set start_names [dict create]
foreach inst $start_cells {
  dict set start_names [$inst getName] 1
}
note "start cells: [llength $start_cells] and [llength $fill] fill cells"

# Worst slack on the start routes, extracted as the repair on extracted
# routes extracts them, to decide later whether that repair must run.
proc slow_rules {} {
  set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules"}]
  set factor [dict get $::env(CORNER_CAPACITANCE) slow]
  set path $::env(OBJECTS_DIR)/rcx_spares_slow.rules
  set source [open $rules]
  set target [open $path w]
  set resistance 0
  while {[gets $source line] >= 0} {
    if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
      set resistance [expr {$table eq "RESOVER"}]
    } elseif {!$resistance && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling fringe ohms
      set line [list $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $ohms]
    }
    puts $target $line
  }
  close $source
  close $target
  return $path
}
proc routed_slack {} {
  extract_parasitics -for_timing -ext_model_file [slow_rules]
  uplevel #0 [list source $::env(FLOW_SDC)]
  set_propagated_clock [all_clocks]
  list [worst_slack -max] [worst_slack -min]
}
set start_slack [routed_slack]
note [format "start routes: worst setup %.3f ns, worst hold %.3f ns" {*}$start_slack]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Geometry: rows, macros with their halos, standard cells, clock drivers
# and the control units, all by query. The die is cut into bins; a bin's
# free area is its row area less its cells' area.
set bin [expr {20 * $micron}]
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set columns [expr {([$core xMax] - $origin_x + $bin - 1) / $bin}]
set bin_rows [expr {([$core yMax] - $origin_y + $bin - 1) / $bin}]

proc bin_of {x y} {
  set column [expr {max(0, min($::columns - 1, ($x - $::origin_x) / $::bin))}]
  set row [expr {max(0, min($::bin_rows - 1, ($y - $::origin_y) / $::bin))}]
  list $column $row
}
proc bin_centre {column row} {
  list [expr {$::origin_x + $column * $::bin + $::bin / 2}] [expr {$::origin_y + $row * $::bin + $::bin / 2}]
}

set free [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x $next} {
    lassign [bin_of $x $centre_y] column row_index
    set next [expr {min([$box xMax], $origin_x + ($column + 1) * $bin)}]
    if {$next <= $x} {
      set next [$box xMax]
    }
    dict incr free "$column $row_index" [expr {($next - $x) * $height}]
  }
}

set halo [expr {[lindex $::env(MACRO_PLACE_HALO) 0] * $micron}]
set keep_out {}
set cells {}
set cell_bins [dict create]
foreach inst $start_cells {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    continue
  }
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend cells [list [$inst getName] $x $y]
  set key [bin_of $x $y]
  dict incr free $key [expr {-[$master getWidth] * [$master getHeight]}]
  if {[dict exists $cell_bins $key]} {
    lassign [dict get $cell_bins $key] x0 y0 x1 y1
    dict set cell_bins $key [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  } else {
    dict set cell_bins $key [list $x $y $x $y]
  }
}
note [format "geometry: %d rows, %d macros, %d standard cells, %d x %d bins of %.0f um" \
  [llength [$block getRows]] [llength $keep_out] [llength $cells] $columns $bin_rows [um $bin]]

# Candidate places: bin centres outside every macro halo with room for
# three clusters in the bins around them, so that the legalizer keeps a
# cluster together.
set cluster_cells {
  inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 nand2_0 sg13g2_nand2_2 nand2_1 sg13g2_nand2_2
  nor2_0 sg13g2_nor2_2 nor2_1 sg13g2_nor2_2 and2_0 sg13g2_and2_2 or2_0 sg13g2_or2_2
  xor2_0 sg13g2_xor2_1 mux2_0 sg13g2_mux2_2 a21oi_0 sg13g2_a21oi_1 o21ai_0 sg13g2_o21ai_1
  buf_0 sg13g2_buf_4 flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1
}
set tie_master [$db findMaster sg13g2_tielo]
set cluster_area 0
foreach {cell master} $cluster_cells {
  set cell [$db findMaster $master]
  set cluster_area [expr {$cluster_area + [$cell getWidth] * [$cell getHeight]}]
}
set cluster_area [expr {$cluster_area + 5 * [$tie_master getWidth] * [$tie_master getHeight]}]
note [format "cluster: %d cells and about 5 tie cells, %.0f um2" [expr {[llength $cluster_cells] / 2}] \
  [expr {$cluster_area / double($micron) / $micron}]]

proc inside_keep_out {x y} {
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set candidates {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $bin_rows} {incr row} {
    if {![dict exists $free "$column $row"]} continue
    lassign [bin_centre $column $row] x y
    if {[inside_keep_out $x $y]} continue
    set room 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {[dict exists $free $key]} {
          set room [expr {$room + max(0, [dict get $free $key])}]
        }
      }
    }
    if {$room >= 3 * $cluster_area} {
      lappend candidates [list $column $row]
    }
  }
}

# Every cell must lie within reach of a cluster, less a small margin for
# legalization. A bin is reached when the far corner of its cells' box is.
set reach [expr {$::env(SPARE_REACH) * $micron}]
set plan_reach [expr {$reach - 4 * $micron}]
set span [expr {$plan_reach / $bin + 1}]
set covers [dict create]
foreach candidate $candidates {
  lassign $candidate column row
  lassign [bin_centre $column $row] x y
  set list {}
  for {set dx -$span} {$dx <= $span} {incr dx} {
    for {set dy -$span} {$dy <= $span} {incr dy} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $cell_bins $key]} continue
      lassign [dict get $cell_bins $key] x0 y0 x1 y1
      if {max(abs($x0 - $x), abs($x1 - $x)) + max(abs($y0 - $y), abs($y1 - $y)) > $plan_reach} continue
      lappend list $key
    }
  }
  dict set covers $candidate $list
}

# one cluster beside each control unit, at its registers' centre
set plan {}
set uncovered $cell_bins
proc choose {candidate reason} {
  lappend ::plan [list $candidate $reason]
  foreach key [dict get $::covers $candidate] {
    dict unset ::uncovered $key
  }
}
proc nearest_candidate {x y} {
  set best ""
  set best_distance 0
  foreach candidate $::candidates {
    lassign [bin_centre {*}$candidate] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}
foreach unit $::env(SPARE_UNITS) {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach entry $cells {
    lassign $entry name x y
    if {![string match $unit.* $name]} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    error "no cell of unit $unit"
  }
  choose [nearest_candidate [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $unit
}

# Then a greedy cover of the rest: each step takes the candidate that
# reaches the most bins still uncovered.
while {[dict size $uncovered]} {
  set best ""
  set best_gain 0
  foreach candidate $candidates {
    set gain 0
    foreach key [dict get $covers $candidate] {
      if {[dict exists $uncovered $key]} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $candidate
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    error "[dict size $uncovered] bins with cells lie out of reach of every candidate place"
  }
  choose $best cover
}

# A cover cluster whose bins all lie within reach of others is dropped,
# the last chosen first.
set needed [dict create]
foreach entry $plan {
  foreach key [dict get $covers [lindex $entry 0]] {
    dict incr needed $key
  }
}
set dropped 0
for {set index [expr {[llength $plan] - 1}]} {$index >= 0} {incr index -1} {
  lassign [lindex $plan $index] candidate reason
  if {$reason ne "cover"} continue
  set spare 1
  foreach key [dict get $covers $candidate] {
    if {[dict get $needed $key] < 2} {
      set spare 0
      break
    }
  }
  if {!$spare} continue
  foreach key [dict get $covers $candidate] {
    dict incr needed $key -1
  }
  set plan [lreplace $plan $index $index]
  incr dropped
}
note "cover: $dropped clusters dropped as redundant"

# largest distance from a placed standard cell to its nearest planned cluster
proc largest_distance {places} {
  set worst 0
  set worst_cell ""
  foreach entry $::cells {
    lassign $entry name x y
    set nearest -1
    foreach place $places {
      lassign $place other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }
  list $worst $worst_cell
}
set places [lmap entry $plan { bin_centre {*}[lindex $entry 0] }]
lassign [largest_distance $places] worst worst_cell
note [format "planned: %d clusters (%d by control units), largest distance %.0f um (%s)" [llength $plan] \
  [llength $::env(SPARE_UNITS)] [um $worst] $worst_cell]
if {$worst > $reach} {
  error "the plan leaves $worst_cell out of reach"
}

# Clusters: each gate input and each register's D, SCD, SCE and RESET_B on a
# tie cell, eight inputs at most to a tie cell. Registers get their clock
# below; outputs stay open.
set spares {}
set cluster_flops [dict create]
proc add_cluster {candidate reason} {
  set cluster [format %02d [dict size $::cluster_flops]]
  lassign [bin_centre {*}$candidate] x y
  set inputs {}
  set members {}
  foreach {cell master} $::cluster_cells {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] spare_${cluster}_$cell]
    lappend members $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL}} continue
      if {[$mterm getName] eq "CLK"} continue
      lappend inputs $iterm
    }
    if {[string match flop_* $cell]} {
      dict lappend ::cluster_flops $cluster $inst
    }
  }
  set tie_count [expr {([llength $inputs] + 7) / 8}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [odb::dbInst_create $::block $::tie_master spare_${cluster}_tie_$tie]
    set net [odb::dbNet_create $::block spare_net_${cluster}_tie_$tie]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {8 * $tie}] [expr {8 * $tie + 7}]] {
      $iterm connect $net
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend ::spares $inst
  }
  note [format "cluster %s at (%.0f, %.0f) um, %s: %d cells, %d tie cells for %d inputs" $cluster [um $x] [um $y] \
    $reason [llength $members] $tie_count [llength $inputs]]
}
foreach entry $plan {
  add_cluster {*}$entry
}

# The tree's drivers keep four sites free on each side, as in the flow,
# and every start cell stays where it is.
foreach inst $start_cells {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
proc clock_drivers {} {
  set drivers {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend drivers [$inst getName]
        break
      }
    }
  }
  return $drivers
}
set_placement_padding -instances [get_cells [clock_drivers]] -left 4 -right 4
detailed_placement

# A cluster's place is the centre of its cells' box, leaf buffers aside.
# Where legalization left a cell out of reach, one more cluster goes on the
# candidate that reaches most of the cells out of reach.
proc cluster_places {} {
  set boxes [dict create]
  foreach inst $::spares {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster cell] || [string match clock_* $cell]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set places {}
  set spread 0
  foreach {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend places [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set spread [expr {max($spread, $x1 - $x0 + $y1 - $y0)}]
  }
  list $places $spread
}
proc out_of_reach {places} {
  set far {}
  foreach entry $::cells {
    lassign $entry name x y
    set reached 0
    foreach place $places {
      lassign $place other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) <= $::reach} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend far [list $x $y]
    }
  }
  return $far
}
for {set round 0} {$round < 10} {incr round} {
  set far [out_of_reach [lindex [cluster_places] 0]]
  if {![llength $far]} break
  set best ""
  set best_count 0
  foreach candidate $candidates {
    lassign [bin_centre {*}$candidate] x y
    set count 0
    foreach point $far {
      lassign $point other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) <= $plan_reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "[llength $far] cells lie out of reach of every candidate place"
  }
  note "legalization left [llength $far] cells out of reach: one more cluster for $best_count of them"
  add_cluster $best reach
  detailed_placement
}
note "placed: [llength $spares] cells in [dict size $cluster_flops] clusters"

# Clock. Each cluster's two registers go on the nearest leaf of the level's
# clock within reach that a buffer drives, that has room for them under the
# fanout limit of eight and whose arrival lies in the window of the level's
# registers. Where none does, they get a leaf buffer of their own, placed
# at the nearest tap within reach: a pin of the last level of branches
# (strong driver, six loads or fewer, one spare leaf each, two with five
# loads or fewer), or else a pin of a buffered leaf with room, whose spare
# leaf then comes a buffer late. Where none lies within reach, the nearest
# within four reaches takes a buffer each reach on the way, and then a
# higher branch, whose spare leaf comes early, or a spare leaf with room.
# No two taps lie on one path through the tree.
# The tree takes one more pin there and little wire, and the spare leaf's
# wire to its registers stays within the reach. Spare leaves on six
# branches of one path through the tree delayed its registers by 24 ps,
# two on one branch cost a path 33 ps of setup, and spare registers 400 um
# from their leaf saw 924 ps of clock slew against 150. A spare leaf is a
# buf_2 or buf_4, whichever brings its registers nearer the window, since
# the 8 fF input of a buf_8 delayed a branch by 8 ps.
proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc register_clock {net} {
  set name [$net getName]
  expr {$name eq $::env(SPARE_CLOCK) || ([string match *_$::env(SPARE_CLOCK) $name] && ![string match *ring_clk $name])}
}
proc register {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

estimate_parasitics -placement
set arrivals {}
foreach inst $start_cells {
  if {![register $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![register_clock $net]} continue
  lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set window [list [lindex $arrivals [expr {[llength $arrivals] / 20}]] [lindex $arrivals [expr {[llength $arrivals] * 19 / 20}]]]
set target [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
note [format "registers' clock arrival on placement estimates: 5%% %.3f ns, 95%% %.3f ns" {*}$window]

# Leaves drive only register clock pins. Branches here are the last level
# above the leaves, whose loads all drive leaves, so that no two spare
# leaves load one path through the tree.
proc leaf_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      if {[[$load getMTerm] getName] ne "CLK" || ![register [$load getInst]]} {
        return 0
      }
    }
    return 1
  }
  return 0
}
set leaves {}
set branches {}
set leaf_taps {}
set upper {}
set parent [dict create]
set inverting [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || ![register_clock $net]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set input [[$iterm getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      dict set parent [$net getName] [[$input getNet] getName]
    }
    dict set inverting [$net getName] [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]
  }
}
proc ancestors {name} {
  set result {}
  while {[dict exists $::parent $name] && [llength $result] < 64} {
    set name [dict get $::parent $name]
    lappend result $name
  }
  return $result
}
proc positive {name} {
  set inversions 0
  foreach net [list $name {*}[ancestors $name]] {
    if {[dict exists $::inverting $net]} {
      incr inversions [dict get $::inverting $net]
    }
  }
  expr {$inversions % 2 == 0}
}
set tapped [dict create]
set above_taps [dict create]
proc blocked {name} {
  if {[dict exists $::above_taps $name] && ![dict exists $::tapped $name]} {
    return 1
  }
  foreach net [ancestors $name] {
    if {[dict exists $::tapped $net]} {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || ![register_clock $net]} continue
  set driver ""
  set registers 0
  set points {}
  set other 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [register $inst]} {
      incr registers
    } elseif {![[$inst getMaster] isBlock] && ![string match sg13g2_*df* [[$inst getMaster] getName]] && [leaf_driver $inst]} {
      lappend points [location $inst]
    } else {
      incr other
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || $other} continue
  if {$registers && ![llength $points] && $registers <= 7} {
    set register_points [list [location $driver]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend register_points [location [$iterm getInst]]
      }
    }
    lappend leaf_taps [list $net 1 $register_points]
  }
  if {$registers && ![llength $points] && $registers <= 6} {
    set sum 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
      }
    }
    lappend leaves [list $net $registers {*}[location $driver] [expr {$sum / $registers}]]
  } elseif {!$registers && [llength $points] && [llength $points] <= 6 && [[$driver getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} {
    lappend branches [list $net [expr {[llength $points] <= 5 ? 2 : 1}] [list [location $driver] {*}$points]]
  }
}

# higher branches: buffered, of the clock's own polarity, with room
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || ![register_clock $net]} continue
  set driver ""
  set points {}
  set fit 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] isBlock] || [register $inst] || [leaf_driver $inst] || [[$inst getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
      set fit 0
    } else {
      lappend points [location $inst]
    }
  }
  if {!$fit || $driver eq "" || [llength $points] > 7 || [[$driver getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} continue
  if {![positive [$net getName]]} continue
  lappend upper [list $net 1 [list [location $driver] {*}$points]]
}
note "clock: [llength $leaves] leaves with room for two registers; room for a spare leaf on [llength $branches] last branches, [llength $leaf_taps] leaves and [llength $upper] higher branches"

set leaf_reach [expr {$::env(SPARE_LEAF_REACH) * $micron}]
set tap_reach [expr {$::env(SPARE_TAP_REACH) * $micron}]
# A tap's chain of leaf buffers starts at the tap and drives the rest of
# the way to the registers; with SPARE_LEAF_AT_CLUSTER = 1 it ends at the
# registers instead, and the tap drives the first wire.
set leaf_at_cluster [expr {[info exists ::env(SPARE_LEAF_AT_CLUSTER)] && $::env(SPARE_LEAF_AT_CLUSTER) ? 1 : 0}]
# how far a cluster's registers may reach for another cluster's spare leaf
# when the tree has no tap with room: SPARE_SHARED_REACH, else the tap reach
set shared_reach [expr {[info exists ::env(SPARE_SHARED_REACH)] ? $::env(SPARE_SHARED_REACH) * $micron : $tap_reach}]
set new_leaves {}
foreach cluster [dict keys $cluster_flops] {
  set flops [dict get $cluster_flops $cluster]
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [location $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]

  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] net registers leaf_x leaf_y arrival
    if {$registers + [llength $flops] > 8} continue
    if {$arrival < [lindex $window 0] || $arrival > [lindex $window 1]} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance > $leaf_reach} continue
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best >= 0} {
    lassign [lindex $leaves $best] net registers
    lset leaves $best 1 [expr {$registers + [llength $flops]}]
    # a leaf that takes registers has no room left for a spare leaf
    for {set tap 0} {$tap < [llength $leaf_taps]} {incr tap} {
      if {[lindex $leaf_taps $tap 0] eq $net} {
        lset leaf_taps $tap 1 0
      }
    }
    foreach flop $flops {
      [$flop findITerm CLK] connect $net
    }
    note [format "cluster %s: registers on leaf %s, %.0f um away" $cluster [$net getName] [um $best_distance]]
    continue
  }

  # the nearest tap within reach, a last branch first, then a leaf, then
  # either within four reaches with a buffer each reach on the way, and
  # only then a higher branch, since its taps bar every path below it
  set best ""
  foreach {kinds limit} [list {branches} $tap_reach {leaf_taps} $tap_reach {branches leaf_taps} [expr {4 * $tap_reach}] \
      {upper} $tap_reach {upper} [expr {4 * $tap_reach}]] {
    foreach kind $kinds {
      set taps [set $kind]
      for {set index 0} {$index < [llength $taps]} {incr index} {
        lassign [lindex $taps $index] net room points
        if {$room < 1 || [blocked [$net getName]]} continue
        foreach point $points {
          lassign $point point_x point_y
          set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
          if {$distance > $limit} continue
          if {$best eq "" || $distance < $best_distance} {
            set best [list $kind $index]
            set best_distance $distance
            set best_point $point
          }
        }
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    set shared ""
    foreach leaf $new_leaves {
      set net [[$leaf findITerm X] getNet]
      if {[llength [$net getITerms]] > 8} continue
      foreach iterm [$net getITerms] {
        lassign [location [$iterm getInst]] point_x point_y
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$distance > $shared_reach} continue
        if {$shared eq "" || $distance < $best_distance} {
          set shared $net
          set best_distance $distance
        }
      }
    }
    if {$shared eq ""} {
      error "no branch or leaf of the clock tree within reach has room for cluster $cluster"
    }
    # near registers join the spare leaf; far ones get a leaf buffer of
    # their own on it, as a tap would
    if {$best_distance <= $leaf_reach && [llength [$shared getITerms]] - 1 + [llength $flops] <= 8} {
      foreach flop $flops {
        [$flop findITerm CLK] connect $shared
      }
      note [format "cluster %s: registers on the spare leaf net %s, %.0f um away" $cluster [$shared getName] [um $best_distance]]
      continue
    }
    set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] spare_${cluster}_clock_0]
    set net [odb::dbNet_create $block spare_net_${cluster}_clock]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $shared
    [$leaf findITerm X] connect $net
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    lappend spares $leaf
    foreach flop $flops {
      [$flop findITerm CLK] connect $net
    }
    lappend new_leaves $leaf
    note [format "cluster %s: leaf buffer on the spare leaf net %s, %.0f um from the registers" $cluster [$shared getName] [um $best_distance]]
    continue
  }
  lassign $best kind index
  set taps [set $kind]
  lassign [lindex $taps $index] branch room
  lset taps $index 1 [expr {$room - 1}]
  set $kind $taps
  # nor, once tapped, for registers
  for {set leaf 0} {$leaf < [llength $leaves]} {incr leaf} {
    if {[lindex $leaves $leaf 0] eq $branch} {
      lset leaves $leaf 1 8
    }
  }
  dict set tapped [$branch getName] 1
  foreach net [list [$branch getName] {*}[ancestors [$branch getName]]] {
    dict set above_taps $net 1
  }

  lassign $best_point point_x point_y
  set stages [expr {max(1, int(ceil(double($best_distance) / $tap_reach)))}]
  set input $branch
  for {set stage 0} {$stage < $stages} {incr stage} {
    set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] spare_${cluster}_clock_$stage]
    set name [expr {$stage == $stages - 1 ? "spare_net_${cluster}_clock" : "spare_net_${cluster}_clock_$stage"}]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $input
    [$leaf findITerm X] connect $net
    set share [expr {double($stage + $leaf_at_cluster) / $stages}]
    $leaf setLocation [expr {round($point_x + $share * ($x - $point_x))}] [expr {round($point_y + $share * ($y - $point_y))}]
    $leaf setPlacementStatus PLACED
    lappend spares $leaf
    set input $net
  }
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
  }
  lappend new_leaves $leaf
  note [format "cluster %s: leaf buffer on %s %s, %.0f um from the registers, %d buffers" $cluster \
    [dict get {branches branch leaf_taps leaf upper "higher branch"} $kind] [$branch getName] [um $best_distance] $stages]
}
note "clock: [llength $new_leaves] spare leaves for [dict size $cluster_flops] clusters"

if {[llength $new_leaves]} {
  set_placement_padding -instances [get_cells [clock_drivers]] -left 4 -right 4
  detailed_placement
  estimate_parasitics -placement
  foreach leaf $new_leaves {
    set sinks [lmap iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    # a leaf that also drives another cluster's leaf buffer stays a buf_4
    if {[llength [lsearch -all -inline -not -glob $sinks */CLK]]} {
      note [format "leaf %s: sg13g2_buf_4, drives a leaf buffer" [$leaf getName]]
      continue
    }
    set best ""
    foreach master {sg13g2_buf_2 sg13g2_buf_4} {
      $leaf swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set sum 0.0
      foreach sink $sinks {
        set sum [expr {$sum + [get_property [get_pins $sink] arrival_max_rise]}]
      }
      set mean [expr {$sum / [llength $sinks]}]
      if {$best eq "" || abs($mean - $target) < abs([lindex $best 1] - $target)} {
        set best [list $master $mean]
      }
    }
    $leaf swapMaster [$db findMaster [lindex $best 0]]
    note [format "leaf %s: %s, mean arrival %.3f ns" [$leaf getName] {*}$best]
  }
  set_placement_padding -instances [get_cells [clock_drivers]] -left 4 -right 4
  detailed_placement
}

# Only new leaf buffers keep their padding from here on, since the flow's
# repairs placed some start cells inside the padding of start drivers.
set start_drivers {}
foreach name [clock_drivers] {
  if {[dict exists $start_names $name]} {
    lappend start_drivers $name
  }
}
set_placement_padding -instances [get_cells $start_drivers] -left 0 -right 0
check_placement -verbose

# places after legalization, with the leaf buffers placed
lassign [cluster_places] places spread
lassign [largest_distance $places] worst worst_cell
note [format "placed clusters: largest spread %.0f um (width plus height), largest distance %.0f um (%s)" \
  [um $spread] [um $worst] $worst_cell]
if {$worst > $reach} {
  error "$worst_cell lies out of reach of every cluster"
}

# Routing: the tie and clock nets, and the start nets that the router moves
# to make way, from the start database's wires
set_dont_touch [get_cells [list {*}[dict keys $start_names] {*}[lmap inst $spares { $inst getName }]]]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt -verbose 1
note "routed: [llength [$block getNets]] nets"

# The repair on extracted routes, only if the worst setup or hold slack
# moved by more than 5 ps.
set routed [routed_slack]
note [format "spare routes: worst setup %.3f ns, worst hold %.3f ns" {*}$routed]
lassign $start_slack start_setup start_hold
lassign $routed setup hold
if {$setup < $start_setup - 0.005 || $hold < $start_hold - 0.005} {
  note "repair on extracted routes: runs"
  source $::env(POST_DETAIL_ROUTE_TCL)
  note [format "after repair: worst setup %.3f ns, worst hold %.3f ns" {*}[routed_slack]]
} else {
  note "repair on extracted routes: not run, no slack moved"
}

# Fill goes back where no new cell lies, under its own name, and new fill
# closes the gaps that are left.
set boxes [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed {}
set restored 0
foreach entry $fill {
  lassign $entry name master x y orient status
  set cell [$db findMaster $master]
  set overlap 0
  if {[dict exists $boxes $y]} {
    set right [expr {$x + [$cell getWidth]}]
    foreach span [dict get $boxes $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
filler_placement -prefix SPARE_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
note "fill: $restored cells back in place, [llength $removed] removed under new cells"

# counts and the spare map
set counts [dict create spare 0 tie 0 leaf 0 repair 0]
set map [open $::env(SPARE_MAP) w]
puts $map "cluster,name,master,x_um,y_um"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $start_names $name] || [string match sg13g2_fill_* $master]} continue
  if {[regexp {^spare_(\d+)_(\w+)$} $name -> cluster cell]} {
    if {[string match tie_* $cell]} {
      dict incr counts tie
    } elseif {[string match clock_* $cell]} {
      dict incr counts leaf
    } else {
      dict incr counts spare
    }
    lassign [$inst getLocation] x y
    puts $map [format "%s,%s,%s,%.2f,%.2f" $cluster $name $master [um $x] [um $y]]
  } else {
    dict incr counts repair
  }
}
close $map
note [format "cells added, fill aside: %d spares, %d tie cells, %d leaf buffers, %d from repair" \
  [dict get $counts spare] [dict get $counts tie] [dict get $counts leaf] [dict get $counts repair]]
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
