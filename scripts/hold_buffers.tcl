set limit_pct 2.0
set level [file rootname [file tail $env(DEF)]]
if {[info exists env(LEVEL)]} {
  set level $env(LEVEL)
}

# inputs
foreach path [list {*}$env(LEFS) $env(DEF)] {
  if {![file readable $path]} {
    puts "FAIL hold buffers $level: $path is missing"
    exit 1
  }
}
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# the spares that a metal-only change uses, from its connection table
set uses [dict create]
set table [expr {[info exists env(USED)] && [string trim $env(USED)] ne ""}]
if {$table} {
  source [file join [file dirname [info script]] spare_table.tcl]
  set used [read_spare_table $env(USED)]
  foreach error [dict get $used errors] {
    puts "FAIL hold buffers $level: $error"
  }
  if {[llength [dict get $used errors]]} {
    exit 1
  }
  set uses [dict get $used uses]
  dict for {name use} $uses {
    if {[$block findInst $name] eq "NULL"} {
      puts "FAIL hold buffers $level: $name of $env(USED) is not in $env(DEF)"
      exit 1
    }
  }
}

# Standard cells without fill and decap (LEF class CORE SPACER) or taps, and
# among them the buffers that the flow's hold repair named hold<N>. Spare
# cells (spare_<cluster>_<cell>) serve no function until a metal change
# uses them, so they are taken out of the area that the share counts from.
# A used spare counts as a functional cell, and as a hold buffer where the
# change uses it as a hold delay.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set spare_area 0.0
set spare_count 0
set used_count 0
set used_hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  set name [$inst getName]
  set use [expr {[dict exists $uses $name] ? [dict get $uses $name] : ""}]
  if {[string match spare_* $name] && $use eq ""} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$use ne ""} {
    incr used_count
  }
  if {$use eq "hold"} {
    incr used_hold
  } elseif {![regexp {(^|/)hold[0-9]+$} $name]} continue

  # a hold buffer has one signal input and one signal output
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  if {$inputs != 1 || $outputs != 1} {
    puts "FAIL hold buffers $level: [$inst getName] is [$master getName], not a buffer"
    exit 1
  }
  set hold_area [expr {$hold_area + $area}]
  incr hold_count
  dict incr hold_masters [$master getName]
}
if {$cell_area == 0.0} {
  puts "FAIL hold buffers $level: no standard cells in $env(DEF)"
  exit 1
}

# The flow's logs, when given, count the hold buffers inserted, so that a
# change of their naming fails here instead of passing with none.
if {[info exists env(LOGS)] && [string trim $env(LOGS)] ne ""} {
  set inserted 0
  foreach path $env(LOGS) {
    set log [open $path]
    foreach line [split [read $log] \n] {
      if {[regexp {Inserted ([0-9]+) hold buffers} $line -> count]} {
        incr inserted $count
      }
    }
    close $log
  }
  puts "flow logs: $inserted hold buffers inserted, [expr {$hold_count - $used_hold}] named so in the layout"
  if {$inserted > 0 && $hold_count == $used_hold} {
    puts "FAIL hold buffers $level: the logs report $inserted hold buffers, but no cell is named hold<N>"
    exit 1
  }
}

set share [expr {100.0 * $hold_area / $cell_area}]
if {$table} {
  puts [format "spare cells: %d unused, %.1f um2, taken out of the standard-cell area as they serve no function" \
    $spare_count $spare_area]
  puts [format "spare cells: %d used (%s) counted as functional cells, %d of them hold delays counted as hold buffers" \
    $used_count $env(USED) $used_hold]
} else {
  puts [format "spare cells: %d, %.1f um2, taken out of the standard-cell area as they serve no function" \
    $spare_count $spare_area]
}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
  puts [format "  %-24s %6d" $name $count]
}
puts [format "hold buffers %s: %d cells, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit under %.1f%%)" \
  $level $hold_count $hold_area $cell_area $share $limit_pct]
if {$share >= $limit_pct} {
  puts [format "FAIL hold buffers %s: %.2f%% of cell area, not under %.1f%%" $level $share $limit_pct]
  exit 1
}
puts "PASS hold buffers $level"
