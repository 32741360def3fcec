# Chains are stitched by location after global placement, one set per clock
# domain as SCAN_CHAINS names them (clock port, colon, chain numbers). A chain
# runs from scan_in[n] to scan_out[n].

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
      default { error "clock of [[$iterm getInst] getName] comes from $master [$inst getName]" }
    }
  }
  error "clock of [[$iterm getInst] getName] reaches no port"
}

# scan flip-flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}

# A flip-flop whose output feeds only the next flip-flop's data input of the
# same domain (as the first stage of a synchronizer does) keeps that one as
# its scan successor, so that no stage of a synchronizer feeds anything else
# and no chain ends on a first stage.
proc units_of {flops} {
  set member [dict create]
  foreach flop $flops { dict set member $flop 1 }
  set next [dict create]
  set taken [dict create]
  foreach flop $flops {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set successor [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $member $successor] && $successor ne $flop} {
      dict set next $flop $successor
      dict set taken $successor 1
    }
  }
  set units {}
  set seen [dict create]
  foreach flop $flops {
    if {[dict exists $taken $flop]} continue
    set unit {}
    while {![dict exists $seen $flop]} {
      dict set seen $flop 1
      lappend unit $flop
      if {![dict exists $next $flop]} break
      set flop [dict get $next $flop]
    }
    lappend units $unit
  }
  foreach flop $flops {
    if {![dict exists $seen $flop]} {
      lappend units [list $flop]
      dict set seen $flop 1
    }
  }
  return $units
}

proc unit_place {unit} {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $unit {
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $unit]}] [expr {$sum_y / [llength $unit]}]
}

# Orders one chain's units in a U along the longer side of their box,
# out from the end nearer the scan input on one half and back on the other,
# snaking across each 20 um bin.
proc chain_order {units start} {
  set placed [lmap unit $units { list {*}[unit_place $unit] $unit }]
  set xs [lmap p $placed { lindex $p 0 }]
  set ys [lmap p $placed { lindex $p 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lassign [expr {$width >= $height ? {0 1} : {1 0}}] long short
  set longs [lmap p $placed { lindex $p $long }]
  set outward [expr {abs([lindex $start $long] - [tcl::mathfunc::min {*}$longs]) <= abs([lindex $start $long] - [tcl::mathfunc::max {*}$longs])}]
  set middle [lindex [lsort -real [lmap p $placed { lindex $p $short }]] [expr {[llength $placed] / 2}]]
  set near [expr {[lindex $start $short] <= $middle}]
  set bin [expr {20.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set halves {{} {}}
  foreach p $placed {
    set side [expr {([lindex $p $short] <= $middle) == $near ? 0 : 1}]
    set key [expr {int([lindex $p $long] / $bin)}]
    lset halves $side [linsert [lindex $halves $side] end [list $key [lindex $p $short] [lindex $p 2]]]
  }
  set order {}
  foreach side {0 1} direction [list $outward [expr {!$outward}]] {
    set rows [lsort -integer -index 0 [expr {$direction ? "-increasing" : "-decreasing"}] [lsort -real -index 1 [lindex $halves $side]]]
    set previous ""
    set row {}
    set flip 0
    foreach entry [concat $rows {{end}}] {
      if {[lindex $entry 0] ne $previous && [llength $row]} {
        if {$flip} { set row [lreverse $row] }
        lappend order {*}$row
        set row {}
        set flip [expr {!$flip}]
      }
      set previous [lindex $entry 0]
      if {$previous ne "end"} { lappend row [lindex $entry 2] }
    }
  }
  return $order
}

proc port_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "$name is not placed"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  $bterm getNet
}

# Scan ports are joined after the port buffers went in, so each gets a
# buffer of its own here: sign-off wants one between every port and logic.
proc port_buffer {name input} {
  set block [ord::get_db_block]
  set stem [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${stem}_buffer]
  $buffer setLocation {*}[port_place $name]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${stem}_buffered]
  [$buffer findITerm X] connect $output
  return $output
}

set stitched 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock numbers
  set chains [split $numbers ,]
  if {![dict exists $domains $clock]} {
    error "no flip-flops on $clock"
  }
  set units [lsort -real -index 0 [lmap unit [units_of [dict get $domains $clock]] { list [lindex [unit_place $unit] 0] $unit }]]
  set total [llength [dict get $domains $clock]]
  set count 0
  set groups [lrepeat [llength $chains] {}]
  foreach entry $units {
    set group [expr {min([llength $chains] - 1, $count * [llength $chains] / $total)}]
    lset groups $group [linsert [lindex $groups $group] end [lindex $entry 1]]
    incr count [llength [lindex $entry 1]]
  }
  dict unset domains $clock

  foreach chain $chains units $groups {
    set previous [port_buffer scan_in\[$chain\] [port_net scan_in\[$chain\]]]
    set length 0
    foreach unit [chain_order $units [port_place scan_in\[$chain\]]] {
      foreach flop $unit {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
          $q connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set previous [$q getNet]
        incr length
      }
    }

    # scan_out[n] leaves its tie cell for the chain's last output
    set out [$block findBTerm scan_out\[$chain\]]
    set old [$out getNet]
    $out disconnect
    $out connect [port_buffer scan_out\[$chain\] $previous]
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    puts "scan: chain $chain on $clock, $length flip-flops"
    incr stitched $length
  }
}
if {[dict size $domains]} {
  error "flip-flops on [dict keys $domains] are in no chain"
}
puts "scan: $stitched flip-flops stitched"
