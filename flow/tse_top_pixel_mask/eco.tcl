# Release 1.1 on the released routed top: the hot-pixel mask of the
# specification's partition entries, added to the 1.0 netlist without
# touching a start cell. Every start cell keeps its master, place and pins;
# the fill cells that the new cells displace are the only cells removed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(PRE_FLOORPLAN_TCL)
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
}

# Start cells, kept as they are by every later step. Fill is taken out
# here and goes back at the end where no new cell lies.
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
remove_fillers
note "start cells: [llength $start_cells] and [llength $fill] fill cells"

# The router keeps the start wires and follows the edits from here on.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# objects by name
proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the start database"
  }
  return $net
}

proc existing_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[existing_inst $inst] findITerm $pin]
  if {$net eq "NULL" || [$net getNet] eq "NULL"} {
    error "$inst/$pin is not connected"
  }
  return [[[existing_inst $inst] findITerm $pin] getNet]
}

# Nets of the change are made on first use, and a name of the start
# database must exist already. A new net is named after the cell that
# drives it, with eco_net_ for eco_mask_, since a netlist cannot give a
# cell and a net one name.
set new_cells {}
set side [dict create]
proc net_named {name} {
  regsub {^eco_mask_} $name eco_net_ name
  foreach form [list $name [escaped $name]] {
    set net [$::block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {![string match eco_net_* $name] && ![string match u_cfg.mask_* $name]} {
    error "no net $name in the start database"
  }
  return [odb::dbNet_create $::block [escaped $name]]
}

# Brackets in the names of the 1.0 registers and their nets are escaped in
# the database, as their netlist had them; the new registers follow.
proc escaped {name} {
  string map {\[ \\\[ \] \\\]} $name
}

# one new cell: master, name, the side of the spine it belongs to, then pins and nets
proc gate {master name where args} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell [escaped $name]]
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect [net_named $net]
  }
  lappend ::new_cells $inst
  dict set ::side $inst $where
  return $inst
}

# Moves a flip-flop's D pin to a new net and returns the net it had.
proc move_d_pin {flop net} {
  set iterm [[existing_inst $flop] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_named $net]
  return [$old getName]
}

# The event word that the dispatcher reads, lane 0 or 1 as the lane
# register selects, from the FIFO's capture register or its skid, as the
# 1.0 logic forms it. Only registers have named nets in the 1.0 netlist, so
# the word is formed again from them.
gate sg13g2_or2_1 eco_mask_skid_filled dispatch A u_ev_fifo.skid_count\[0\] B u_ev_fifo.skid_count\[1\] X eco_mask_skid_filled
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45} {
  gate sg13g2_mux2_1 eco_mask_skid_$bit dispatch A0 u_ev_fifo.skid_data\[0\]\[$bit\] A1 u_ev_fifo.skid_data\[1\]\[$bit\] \
    S u_ev_fifo.skid_read X eco_mask_skid_$bit
  gate sg13g2_mux2_1 eco_mask_beat_$bit dispatch A0 u_ev_fifo.capture_data\[$bit\] A1 eco_mask_skid_$bit \
    S eco_mask_skid_filled X eco_mask_beat_$bit
}
gate sg13g2_nand2b_1 eco_mask_use_lane1 dispatch A_N u_dispatch.lane0_done B eco_mask_beat_31 Y eco_mask_use_lane1
for {set bit 0} {$bit < 14} {incr bit} {
  gate sg13g2_mux2_1 eco_mask_event_$bit dispatch A0 eco_mask_beat_$bit A1 eco_mask_beat_[expr {$bit + 32}] \
    S eco_mask_use_lane1 X eco_mask_event_$bit
}

# Mask registers, named as synthesis names those of the 1.1 RTL. Bits 6:0
# of an entry are x, 13:7 y and 15 the enable; bit 14 is not stored.
proc mask_net {entry bit} {
  if {$bit == 15} {
    return u_cfg.mask_enable\[$entry\]
  } elseif {$bit < 7} {
    return u_cfg.mask_x\[[expr {7 * $entry + $bit}]\]
  }
  return u_cfg.mask_y\[[expr {7 * $entry + $bit - 7}]\]
}
set mask_bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 15}

# The registers sit by the dispatcher, so they take the core reset from its
# branch of the reset tree there.

# write of MASK0 to MASK3: a ring access to target 5 at 0x08 to 0x0B,
# started as the 1.0 access control starts one
set reset_net [[pin_net u_dispatch.push_valid\[0\]\$_DFF_PP0_ RESET_B] getName]
set request u_cfg.u_request_sync.q
gate sg13g2_and4_1 eco_mask_write_top ring A $request B u_ring.frame\[27\] C u_ring.frame\[26\] D u_ring.frame\[24\] X eco_mask_write_top
gate sg13g2_nor4_1 eco_mask_write_idle ring A u_cfg.ring_acknowledge B u_cfg.busy C u_ring.frame\[25\] D u_ring.frame\[23\] \
  Y eco_mask_write_idle
gate sg13g2_nor4_1 eco_mask_write_address ring A u_ring.frame\[22\] B u_ring.frame\[21\] C u_ring.frame\[20\] \
  D u_ring.frame\[18\] Y eco_mask_write_address
gate sg13g2_nand4_1 eco_mask_write_n ring A eco_mask_write_top B eco_mask_write_idle C eco_mask_write_address \
  D u_ring.frame\[19\] Y eco_mask_write_n
gate sg13g2_inv_1 eco_mask_index0_n ring A u_ring.frame\[16\] Y eco_mask_index0_n
gate sg13g2_inv_1 eco_mask_index1_n ring A u_ring.frame\[17\] Y eco_mask_index1_n
for {set entry 0} {$entry < 4} {incr entry} {
  set high [expr {$entry & 2 ? "eco_mask_index1_n" : "u_ring.frame\[17\]"}]
  set low [expr {$entry & 1 ? "eco_mask_index0_n" : "u_ring.frame\[16\]"}]
  gate sg13g2_nor3_1 eco_mask_write_$entry ring A eco_mask_write_n B $high C $low Y eco_mask_write_$entry
}

set mask_flops {}
for {set entry 0} {$entry < 4} {incr entry} {
  foreach bit $mask_bits {
    set q [mask_net $entry $bit]
    gate sg13g2_mux2_1 eco_mask_next_${entry}_$bit dispatch A0 $q A1 u_ring.frame\[$bit\] S eco_mask_write_$entry \
      X eco_mask_next_${entry}_$bit
    lappend mask_flops [gate sg13g2_sdfrbpq_1 "$q\$_DFFE_PP0P_" dispatch D eco_mask_next_${entry}_$bit Q $q RESET_B $reset_net]
  }
}

# compare: an entry hits when it is enabled and every bit of x and y agrees
for {set entry 0} {$entry < 4} {incr entry} {
  for {set bit 0} {$bit < 14} {incr bit} {
    gate sg13g2_xor2_1 eco_mask_differ_${entry}_$bit dispatch A eco_mask_event_$bit B [mask_net $entry $bit] \
      X eco_mask_differ_${entry}_$bit
  }
  foreach group {0 1 2} {
    set first [expr {4 * $group}]
    gate sg13g2_nor4_1 eco_mask_same_${entry}_$group dispatch A eco_mask_differ_${entry}_$first \
      B eco_mask_differ_${entry}_[expr {$first + 1}] C eco_mask_differ_${entry}_[expr {$first + 2}] \
      D eco_mask_differ_${entry}_[expr {$first + 3}] Y eco_mask_same_${entry}_$group
  }
  gate sg13g2_nor2_1 eco_mask_same_${entry}_3 dispatch A eco_mask_differ_${entry}_12 B eco_mask_differ_${entry}_13 \
    Y eco_mask_same_${entry}_3
  gate sg13g2_nand4_1 eco_mask_miss_$entry dispatch A eco_mask_same_${entry}_0 B eco_mask_same_${entry}_1 \
    C eco_mask_same_${entry}_2 D eco_mask_same_${entry}_3 Y eco_mask_miss_$entry
  gate sg13g2_nor2b_1 eco_mask_hit_$entry dispatch A eco_mask_miss_$entry B_N [mask_net $entry 15] Y eco_mask_hit_$entry
}
gate sg13g2_or4_1 eco_mask_masked dispatch A eco_mask_hit_0 B eco_mask_hit_1 C eco_mask_hit_2 D eco_mask_hit_3 X eco_mask_masked

# One gate ahead of each push_valid register. A time entry is the only push
# to all four queues, and an event pushes to two at most, so four set inputs
# mark a time entry, which is never dropped.
set push_inputs {}
for {set queue 0} {$queue < 4} {incr queue} {
  set flop u_dispatch.push_valid\[$queue\]\$_DFF_PP0_
  lappend push_inputs [move_d_pin $flop eco_mask_push_$queue]
}
gate sg13g2_and4_1 eco_mask_time_entry dispatch A [lindex $push_inputs 0] B [lindex $push_inputs 1] \
  C [lindex $push_inputs 2] D [lindex $push_inputs 3] X eco_mask_time_entry
gate sg13g2_nor2b_1 eco_mask_drop dispatch A eco_mask_time_entry B_N eco_mask_masked Y eco_mask_drop
for {set queue 0} {$queue < 4} {incr queue} {
  gate sg13g2_nor2b_1 eco_mask_push_$queue dispatch A eco_mask_drop B_N [lindex $push_inputs $queue] Y eco_mask_push_$queue
}

# Reads of REVISION and MASK0 to MASK3. The 1.0 read multiplexer gives 0 at
# these addresses, so one OR per bit ahead of the read-data register adds
# them.
gate sg13g2_and3_1 eco_mask_read_top ring A $request B u_ring.frame\[26\] C u_ring.frame\[24\] X eco_mask_read_top
gate sg13g2_nor4_1 eco_mask_read_idle ring A u_cfg.ring_acknowledge B u_cfg.busy C u_ring.frame\[25\] D u_ring.frame\[27\] \
  Y eco_mask_read_idle
gate sg13g2_nor4_1 eco_mask_read_address ring A u_ring.frame\[23\] B u_ring.frame\[22\] C u_ring.frame\[21\] \
  D u_ring.frame\[20\] Y eco_mask_read_address
gate sg13g2_and3_1 eco_mask_read ring A eco_mask_read_top B eco_mask_read_idle C eco_mask_read_address X eco_mask_read
gate sg13g2_inv_1 eco_mask_index2_n ring A u_ring.frame\[18\] Y eco_mask_index2_n
gate sg13g2_and3_1 eco_mask_read_entry ring A eco_mask_read B u_ring.frame\[19\] C eco_mask_index2_n X eco_mask_read_entry
gate sg13g2_nor2_1 eco_mask_revision_gap ring A u_ring.frame\[19\] B u_ring.frame\[17\] Y eco_mask_revision_gap
gate sg13g2_and4_1 eco_mask_read_revision ring A eco_mask_read B u_ring.frame\[18\] C u_ring.frame\[16\] \
  D eco_mask_revision_gap X eco_mask_read_revision
foreach bit $mask_bits {
  gate sg13g2_mux4_1 eco_mask_select_$bit dispatch A0 [mask_net 0 $bit] A1 [mask_net 1 $bit] A2 [mask_net 2 $bit] \
    A3 [mask_net 3 $bit] S0 u_ring.frame\[16\] S1 u_ring.frame\[17\] X eco_mask_select_$bit
  set flop u_cfg.ring_read_data\[$bit\]\$_DFFE_PP_
  set old [move_d_pin $flop eco_mask_read_data_$bit]
  if {$bit == 0} {
    gate sg13g2_a21o_1 eco_mask_value_$bit ring A1 eco_mask_select_$bit A2 eco_mask_read_entry B1 eco_mask_read_revision \
      X eco_mask_value_$bit
  } else {
    gate sg13g2_and2_1 eco_mask_value_$bit ring A eco_mask_select_$bit B eco_mask_read_entry X eco_mask_value_$bit
  }
  gate sg13g2_or2_1 eco_mask_read_data_$bit ring A $old B eco_mask_value_$bit X eco_mask_read_data_$bit
}
note "netlist change: [llength $new_cells] cells, [llength $mask_flops] registers"

# Placement. Every start cell is locked. Each new cell starts by its side's
# anchor (the push_valid registers for the dispatcher's side, the read-data
# register for the ring's), pulled towards the start pins that it joins
# near there, and the legalizer then finds it free sites.
foreach inst $start_cells {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}

proc centre {names} {
  set sum_x 0.0
  set sum_y 0.0
  foreach name $names {
    lassign [[existing_inst $name] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
}
set anchors [dict create \
  dispatch [centre [lmap queue {0 1 2 3} { string cat u_dispatch.push_valid\[$queue\]\$_DFF_PP0_ }]] \
  ring [centre [lmap bit $mask_bits { string cat u_cfg.ring_read_data\[$bit\]\$_DFFE_PP_ }]]]
set reach [expr {300 * $micron}]
set global_nets [list $reset_net]

proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] in $::global_nets || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst} {
        lappend points $cell
      }
    }
  }
  return $points
}

set position [dict create]
foreach inst $new_cells {
  dict set position $inst [dict get $anchors [dict get $side $inst]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    lassign [dict get $anchors [dict get $side $inst]] anchor_x anchor_y
    set sum_x $anchor_x
    set sum_y $anchor_y
    set count 1
    foreach cell [neighbours $inst] {
      lassign [expr {[dict exists $position $cell] ? [dict get $position $cell] : [$cell getLocation]}] x y
      if {abs($x - $anchor_x) + abs($y - $anchor_y) > $reach} continue
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# The tree's drivers keep four sites free on each side, as in the flow.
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
note "placed: [llength $new_cells] new cells"

# Clock. The new registers are grouped by place, eight at most to a group,
# and each group gets a leaf buffer of its own. The buffer hangs on the
# nearest branch of the spine's tree that drives fewer than eight leaf
# buffers, and is sized to the arrival window of the spine's registers, so
# the new registers are clocked as their neighbours are. The 1.0 tree is
# not rebuilt.
proc location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

proc branches {} {
  set result {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set leaves 0
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [leaf_buffer [$iterm getInst]]} {
        incr leaves
      } else {
        incr other
      }
    }
    if {$driver eq "" || $other || !$leaves || $leaves >= 8} continue
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    lappend result [list $net [expr {8 - $leaves}] {*}[location $driver]]
  }
  return $result
}

# a buffer whose loads are all clock pins of registers
proc leaf_buffer {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

estimate_parasitics -placement
set spine_arrivals {}
foreach inst $start_cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![string match *_clk [$net getName]] || [string match *ring_clk [$net getName]]} continue
  lappend spine_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
set spine_arrivals [lsort -real $spine_arrivals]
set window [list [lindex $spine_arrivals [expr {[llength $spine_arrivals] / 20}]] \
  [lindex $spine_arrivals [expr {[llength $spine_arrivals] * 19 / 20}]]]
set target [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
note [format "spine registers' clock arrival on placement estimates: 5%% %.3f ns, 95%% %.3f ns" {*}$window]

set ordered [lsort -real -index 1 [lmap flop $mask_flops { list $flop {*}[location $flop] }]]
set groups [expr {([llength $ordered] + 7) / 8}]
set size [expr {([llength $ordered] + $groups - 1) / $groups}]
set available [branches]
set leaf_buffers {}
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]

  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $available]} {incr index} {
    lassign [lindex $available $index] net spare branch_x branch_y
    if {$spare < 1} continue
    set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "no branch of the clock tree has a spare load"
  }
  lassign [lindex $available $best] branch spare
  lset available $best 1 [expr {$spare - 1}]

  set leaf [gate sg13g2_buf_4 eco_mask_clock_$group dispatch A [$branch getName] X eco_mask_clock_$group]
  [net_named eco_mask_clock_$group] setSigType CLOCK
  foreach member $members {
    [[lindex $member 0] findITerm CLK] connect [net_named eco_mask_clock_$group]
  }
  $leaf setLocation [expr {round($x)}] [expr {round($y)}]
  $leaf setPlacementStatus PLACED
  lappend leaf_buffers $leaf
  note [format "leaf eco_mask_clock_%d: %d registers, from %s, %.0f um away" $group [llength $members] \
    [$branch getName] [expr {$best_distance / double($micron)}]]
}
set_placement_padding -instances [get_cells [clock_drivers]] -left 4 -right 4
detailed_placement

# each leaf's size: the one whose registers' mean arrival lies nearest the
# middle of the spine's window
estimate_parasitics -placement
foreach leaf $leaf_buffers {
  set sinks [lmap iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    string cat [[$iterm getInst] getName]/CLK
  }]
  set best ""
  foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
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

# Scan. The new registers join one chain of clk after the chain's register
# nearest to them, in order of place; the scan enable is that register's.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set next [scan_successor [[$inst findITerm X] getNet]]
      if {$next ne ""} {
        return [$inst findITerm A]
      }
    }
  }
  return ""
}

lassign [centre [lmap flop $mask_flops { $flop getName }]] centre_x centre_y
set host ""
set host_distance 0
foreach inst $start_cells {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  if {[[[$inst findITerm CLK] getNet] getName] eq "NULL"} continue
  if {[string match *ring_clk [[[$inst findITerm CLK] getNet] getName]]} continue
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL" || [scan_successor $q] eq ""} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$host eq "" || $distance < $host_distance} {
    set host $inst
    set host_distance $distance
  }
}
if {$host eq ""} {
  error "no chain register of clk found"
}
set host_q [[$host findITerm Q] getNet]
set successor [scan_successor $host_q]
set scan_enable [[$host findITerm SCE] getNet]
note [format "chain: after %s (%.0f um from the new registers), before %s/%s" [$host getName] \
  [expr {$host_distance / double($micron)}] [[$successor getInst] getName] [[$successor getMTerm] getName]]

set remaining $mask_flops
set previous $host
set chain {}
while {[llength $remaining]} {
  lassign [location $previous] x y
  set nearest 0
  set nearest_distance -1
  for {set index 0} {$index < [llength $remaining]} {incr index} {
    lassign [location [lindex $remaining $index]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  set flop [lindex $remaining $nearest]
  set remaining [lreplace $remaining $nearest $nearest]
  [$flop findITerm SCD] connect [[$previous findITerm Q] getNet]
  [$flop findITerm SCE] connect $scan_enable
  lappend chain $flop
  set previous $flop
}
$successor disconnect
$successor connect [[$previous findITerm Q] getNet]
note "chain: [llength $chain] registers spliced in"

# Repair of the new nets' loads and fanout, and of hold, on placement
# estimates. Start cells stay as they are and no buffer is taken out.
set_dont_touch [get_cells [dict keys $start_names]]
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin 0 -skip_buffer_removal
set_placement_padding -instances [get_cells [clock_drivers]] -left 4 -right 4
detailed_placement

# From here on only the new leaf buffers keep their padding. Start cells
# are not placed again, and 72 of them lie within the padding of 1.0 tree
# drivers, where the flow's repairs after the tree placed them. With that
# padding kept, the placement check fails and the repair on the extracted
# routes takes back each of its rounds.
set start_drivers {}
foreach name [clock_drivers] {
  if {[dict exists $start_names $name]} {
    lappend start_drivers $name
  }
}
set_placement_padding -instances [get_cells $start_drivers] -left 0 -right 0
check_placement -verbose

# Routing: the new and changed nets are routed globally from the start
# database's wires and then in detail; the router keeps every sound wire.
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
note "routed: [llength [$block getNets]] nets"

# Repair on the extracted routes, as the flow repairs after detailed
# routing, which routes the nets that it changes once more.
source $::env(POST_DETAIL_ROUTE_TCL)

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
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
note "fill: $restored cells back in place, [llength $removed] removed under new cells"
set channel [open $::env(ECO_REMOVED_FILL) w]
puts $channel [join [lsort $removed] \n]
close $channel

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr added
  }
}
note "cells added, fill aside: $added"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
