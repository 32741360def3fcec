source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_start.odb metal_start.sdc
source $::env(PRE_FLOORPLAN_TCL)
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(CHANGE_REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
}

# every cell's master and place, which the change must keep
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
note "start cells: [dict size $start], fill included"

# The slow corner's wires as sign-off scales them, for slack on the
# extracted routes before and after.
proc slow_rules {} {
  set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules"}]
  set factor [dict get $::env(CORNER_CAPACITANCE) slow]
  set path $::env(OBJECTS_DIR)/rcx_change_slow.rules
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
note [format "start routes: worst setup %.3f ns, worst hold %.3f ns" {*}[routed_slack]]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the connection table
proc escaped {name} {
  string map {\[ \\\[ \] \\\]} $name
}
proc find_object {kind name} {
  foreach form [list $name [escaped $name]] {
    set object [$::block find$kind $form]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}

set table [open $::env(CONNECTIONS)]
set rows {}
set header 0
while {[gets $table line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set fields [split $line ,]
  if {[llength $fields] != 5} {
    error "$::env(CONNECTIONS): not five fields: $line"
  }
  if {!$header} {
    if {$fields ne {instance pin net use rtl}} {
      error "$::env(CONNECTIONS): header is not instance,pin,net,use,rtl"
    }
    set header 1
    continue
  }
  lappend rows $fields
}
close $table

# Each pin leaves its old net for the table's net. A spare's input must
# leave a tie cell, and its output must be open, so that no spare is used
# twice; new nets are made on first use.
set touched [dict create]
set created {}
set used [dict create]
set held [dict create]
foreach row $rows {
  lassign $row name pin net_name use rtl
  if {$use ni {logic register buffer hold rewire}} {
    error "$name/$pin: no use $use"
  }
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set spare [string match spare_* $name]
  if {$spare != ($use ne "rewire")} {
    error "$name: use $use does not fit the instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  set old [$iterm getNet]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set held $name $inst
  }
  if {$spare && $old ne "NULL" && ([$iterm isOutputSignal] || ![tie_net $old])} {
    error "$name/$pin is on [$old getName], not free"
  }
  if {!$spare && $old eq "NULL"} {
    error "$name/$pin is open in the start"
  }
  set net [find_object Net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [escaped $net_name]]
    lappend created $net_name
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  if {$spare} {
    dict set used $name [list [[$inst getMaster] getName] $use]
  }
}
# cells that the 1.2 stage held for its routing are held again
dict for {name inst} $held {
  $inst setDoNotTouch 1
}
note "connections: [llength $rows] pins, [dict size $used] spares used, [llength $created] new nets"
dict for {name entry} $used {
  note "  $name [lindex $entry 0] [lindex $entry 1]"
}

# one driver on every net of the change, and a load on every new one
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1} {
    error "net $name has $drivers drivers"
  }
  if {$name in $created && !$loads} {
    error "new net $name has no load"
  }
}

# Where the change cuts a port's net (CUT_PORT), the net that the port's
# buffer drives keeps only loads of spares that the table connects: a sink
# left on the port side fails the change.
if {[info exists ::env(CUT_PORT)] && $::env(CUT_PORT) ne ""} {
  set port [$block findBTerm $::env(CUT_PORT)]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no port $::env(CUT_PORT)"
  }
  set buffers {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "$::env(CUT_PORT) has [llength $buffers] loads, not one port buffer"
  }
  set root NULL
  foreach iterm [[lindex $buffers 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [$iterm getNet]
    }
  }
  if {$root eq "NULL"} {
    error "the port buffer of $::env(CUT_PORT) drives no net"
  }
  set left {}
  set kept {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[dict exists $used $name]} {
      lappend kept $name/[[$iterm getMTerm] getName]
    } else {
      lappend left $name/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $left] || ![llength $kept]} {
    error "[$root getName] of $::env(CUT_PORT)'s buffer keeps sinks on the port side: [join $left {, }]"
  }
  note "cut: [$root getName] of $::env(CUT_PORT)'s buffer [[lindex $buffers 0] getName] keeps only [join $kept {, }]"
}

# The touched nets lose their wires and are routed again; the router
# keeps the rest and moves neighbours only where it must.
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
note "wires destroyed: $rerouted of [dict size $touched] touched nets"
set listing [open $::env(CHANGE_NETS) w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/change_route_drc.rpt -verbose 1

# no cell added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    note "added: $name"
    incr changed
    continue
  }
  if {[dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    note "moved or resized: $name"
    incr changed
  }
  dict unset start $name
}
foreach name [dict keys $start] {
  note "removed: $name"
  incr changed
}
if {$changed} {
  error "$changed cells changed"
}
note "cells: none added, removed, moved or resized"

note [format "changed routes: worst setup %.3f ns, worst hold %.3f ns" {*}[routed_slack]]
foreach name $created {
  set pins [get_pins -of_objects [get_nets [escaped $name]] -filter "direction == input"]
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    note [format "  %-24s %-28s setup %s hold %s" $name [get_full_name $pin] $setup $hold]
  }
}

# The start nets that the change loads further, such as the reset and
# scan enable that the register taps, with their fanout, load and worst
# slew; and the antenna check on every touched net.
foreach name [lsort [dict keys $touched]] {
  if {$name in $created || [string match spare_net_* $name]} continue
  set net [get_nets [escaped $name]]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  set slew 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
  note [format "  %-28s driver %-16s fanout %2d, slew %.3f ns" $name $cell $loads $slew]
}
set antennas 0
foreach name [lsort [dict keys $touched]] {
  incr antennas [check_antennas -net $name]
}
note "antenna violations on touched nets: $antennas"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
