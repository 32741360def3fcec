set level $env(LEVEL)
set reach_um 200.0
set logic_per_cluster 15

# inputs
foreach path [list {*}$env(LEFS) $env(DEF)] {
  if {![file readable $path]} {
    puts "FAIL spare coverage $level: $path is missing"
    exit 1
  }
}
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# The spares that a metal-only change uses, from its connection table, are
# functional cells, and the coverage counts the spares that remain.
set uses [dict create]
set table [expr {[info exists env(USED)] && [string trim $env(USED)] ne ""}]
if {$table} {
  source [file join [file dirname [info script]] spare_table.tcl]
  set used [read_spare_table $env(USED)]
  foreach error [dict get $used errors] {
    puts "FAIL spare coverage $level: $error"
  }
  if {[llength [dict get $used errors]]} {
    exit 1
  }
  set uses [dict get $used uses]
  dict for {name use} $uses {
    if {[$block findInst $name] eq "NULL"} {
      puts "FAIL spare coverage $level: $name of $env(USED) is not in $env(DEF)"
      exit 1
    }
  }
}

# Placed standard cells without fill, decap (LEF class CORE SPACER) and
# taps, and among them the spare cells by cluster
set standard 0
set spares 0
set logic 0
set names {}
set xs {}
set ys {}
set boxes [dict create]
set cluster_logic [dict create]
set cluster_used [dict create]
set used_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced]} continue
  incr standard
  set box [$inst getBBox]
  set name [$inst getName]
  if {[dict exists $uses $name]} {
    incr used_count
    if {[regexp {^spare_([0-9][0-9])_} $name -> cluster]} {
      dict incr cluster_used $cluster
    }
  }
  if {![string match spare_* $name] || [dict exists $uses $name]} {
    lappend names $name
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    continue
  }
  incr spares
  if {![regexp {^spare_([0-9][0-9])_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    puts "FAIL spare coverage $level: $name belongs to no cluster"
    incr failures
    continue
  }
  if {$kind ni {tie clock}} {
    incr logic
    dict incr cluster_logic $cluster
  }

  # a leaf buffer of a cluster's own stands by the tree's branch
  if {$kind eq "clock"} continue
  if {[dict exists $boxes $cluster]} {
    lassign [dict get $boxes $cluster] x0 y0 x1 y1
    dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {!$standard} {
  puts "FAIL spare coverage $level: no placed standard cells in $env(DEF)"
  exit 1
}

# each cluster's place is the centre of its cells' bounding box, leaf
# buffers aside
set clusters [lsort [dict keys $boxes]]
set centres_x {}
set centres_y {}
set centre_clusters {}
foreach cluster $clusters {
  lassign [dict get $boxes $cluster] x0 y0 x1 y1
  set count [expr {[dict exists $cluster_logic $cluster] ? [dict get $cluster_logic $cluster] : 0}]
  set taken [expr {[dict exists $cluster_used $cluster] ? [dict get $cluster_used $cluster] : 0}]
  set place [format "  cluster %s at (%.1f, %.1f) um, %.1f by %.1f um, %d logic cells" $cluster \
    [expr {($x0 + $x1) / 2 / $micron}] [expr {($y0 + $y1) / 2 / $micron}] \
    [expr {($x1 - $x0) / $micron}] [expr {($y1 - $y0) / $micron}] $count]
  if {$table} {
    append place ", $taken used"
  }
  puts $place
  if {$count + $taken != $logic_per_cluster} {
    puts "FAIL spare coverage $level: cluster $cluster holds [expr {$count + $taken}] logic cells, not $logic_per_cluster"
    incr failures
  }

  # a cluster whose logic cells are all used covers no cell
  if {$count == 0 && $taken > 0} continue
  lappend centres_x [expr {($x0 + $x1) / 2}]
  lappend centres_y [expr {($y0 + $y1) / 2}]
  lappend centre_clusters $cluster
}

# Clusters are numbered from 00 without gaps, and every cluster that the
# stage's report lists, when it is named, is in the layout.
set numbers [lmap cluster $clusters { scan $cluster %d }]
set last [expr {[llength $numbers] ? [lindex $numbers end] : -1}]
for {set number 0} {$number <= $last} {incr number} {
  if {$number ni $numbers} {
    puts [format "FAIL spare coverage %s: cluster %02d is missing" $level $number]
    incr failures
  }
}
if {[info exists env(PLAN)] && $env(PLAN) ne ""} {
  if {![file readable $env(PLAN)]} {
    puts "FAIL spare coverage $level: the stage's report $env(PLAN) is missing"
    exit 1
  }
  set file [open $env(PLAN)]
  set reported [lsort -unique [regexp -all -inline -line {^cluster [0-9]+ at } [read $file]]]
  close $file
  if {![llength $reported]} {
    puts "FAIL spare coverage $level: $env(PLAN) lists no cluster"
    exit 1
  }
  puts "stage report: [llength $reported] clusters ($env(PLAN))"
  foreach line $reported {
    set cluster [lindex $line 1]
    if {![dict exists $boxes $cluster]} {
      puts "FAIL spare coverage $level: cluster $cluster of the stage's report is not in the layout"
      incr failures
    }
  }
}
if {![llength $centre_clusters]} {
  puts "FAIL spare coverage $level: no spare clusters in $env(DEF)"
  exit 1
}

# largest Manhattan distance from a cell's centre to its nearest cluster
proc farthest_cell {names xs ys centres_x centres_y} {
  set worst -1
  foreach name $names x $xs y $ys {
    set nearest -1
    set index 0
    foreach centre_x $centres_x centre_y $centres_y {
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
        set nearest_index $index
      }
      incr index
    }
    if {$nearest > $worst} {
      set worst $nearest
      set result [list $name $x $y $nearest_index $nearest]
    }
  }
  return $result
}
if {![llength $names]} {
  puts "FAIL spare coverage $level: no placed cells besides the spares"
  exit 1
}
lassign [farthest_cell $names $xs $ys $centres_x $centres_y] cell cell_x cell_y index distance
set distance_um [expr {$distance / $micron}]

if {$table} {
  puts [format "spare coverage %s: %d clusters with spares left, %d spare cells left (%d logic), %d used ones counted as placed cells, %d placed standard cells besides fill and taps" \
    $level [llength $centre_clusters] $spares $logic $used_count $standard]
} else {
  puts [format "spare coverage %s: %d clusters, %d spare cells (%d logic), %d placed standard cells besides fill and taps" \
    $level [llength $clusters] $spares $logic $standard]
}
puts "FIGURE spare_clusters [llength $centre_clusters]"
puts "FIGURE spare_cells $spares"
puts "FIGURE spare_logic_cells $logic"
if {$table} {
  puts "FIGURE spare_used_cells $used_count"
}
puts [format "FIGURE spare_share_pct %.2f" [expr {100.0 * $spares / $standard}]]
puts [format "FIGURE spare_logic_share_pct %.2f" [expr {100.0 * $logic / $standard}]]
puts [format "FIGURE spare_distance_um %.1f" $distance_um]
puts [format "largest distance: %.1f um from %s at (%.1f, %.1f) um to cluster %s at (%.1f, %.1f) um, limit %.0f um" \
  $distance_um $cell [expr {$cell_x / $micron}] [expr {$cell_y / $micron}] [lindex $centre_clusters $index] \
  [expr {[lindex $centres_x $index] / $micron}] [expr {[lindex $centres_y $index] / $micron}] $reach_um]
if {$distance_um > $reach_um} {
  puts [format "FAIL spare coverage %s: %s lies %.1f um from the nearest cluster, over %.0f um" \
    $level $cell $distance_um $reach_um]
  incr failures
}

if {$failures} {
  puts "FAIL spare coverage $level: $failures faults"
  exit 1
}
puts "PASS spare coverage $level"
