# Clock tree of a saved stage (STAGE, the .odb and .sdc in the results
# folder) at each corner: register latencies, the offset of every SRAM clock
# pin against the flip-flops that launch its inputs and capture its outputs,
# the arrival at each partition's clock pin, and the share of hold buffers
# in the cell area. PARASITICS is placement, global_routing or a SPEF file.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set_propagated_clock [all_clocks]
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default { read_spef $::env(PARASITICS) }
}
set report [open $::env(REPORT) w]
puts $report "stage $::env(STAGE), parasitics $::env(PARASITICS)"

# latency of a rising clock edge at a pin, midway between early and late
proc latency {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  if {![llength $values]} { return "" }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc latencies {pins scene} {
  set found {}
  foreach pin $pins {
    set time [latency $pin $scene]
    if {$time ne ""} { lappend found $time }
  }
  return $found
}

# flip-flops of each clock; clock gates and macros are no sinks of its tree
set flops [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set flops $name {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match sg13g2_*df* [get_property [get_property $pin instance] ref_name]]} {
      dict lappend flops $name $pin
    }
  }
}

proc clock_pins_of {instances} {
  set pins {}
  foreach cell $instances {
    if {[get_full_name $cell] eq ""} continue
    if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
    lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
  }
  return $pins
}

# each SRAM with the flip-flops on its input and output paths
set srams {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set clock [lindex [get_pins -of_objects $macro -filter "name == A_CLK"] 0]
  set inputs [get_pins -of_objects $macro -filter "direction == input && name !~ *CLK && name !~ *DLY"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set launch [clock_pins_of [get_fanin -to $inputs -startpoints_only -only_cells]]
  set capture [clock_pins_of [get_fanout -from $outputs -endpoints_only -only_cells]]
  lappend srams [list [get_full_name $macro] $clock $launch $capture]
}

# partitions: the clock pin and the tree inside, from the partition's view
set partitions [get_cells -quiet -filter "ref_name == tse_stripe" *]

foreach scene [lmap scene [sta::scenes] { $scene name }] {
  puts $report "\n$scene"
  dict for {name pins} $flops {
    set times [latencies $pins $scene]
    puts $report [format "  %s: %d flip-flops, latency %.3f to %.3f ns, mean %.3f ns" $name [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
  }
  foreach sram $srams {
    lassign $sram name clock launch capture
    set at [latency $clock $scene]
    set launch_mean [mean [latencies $launch $scene]]
    set capture_mean [mean [latencies $capture $scene]]
    puts $report [format "  %-28s clock %.3f ns, launch %d at %.3f (%.3f early), capture %d at %.3f (%.3f early)" \
      $name $at [llength $launch] $launch_mean [expr {$launch_mean - $at}] \
      [llength $capture] $capture_mean [expr {$capture_mean - $at}]]
  }
  foreach partition $partitions {
    set pin [get_pins -of_objects $partition -filter "name == clk"]
    puts $report [format "  %-28s clock pin %.3f ns" [get_full_name $partition] [latency $pin $scene]]
  }
}

# clock tree and hold buffers
set block [ord::get_db_block]
set cell_area 0.0
set clock_cells 0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_cells
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $report [format "\nclock tree cells %d" $clock_cells]
puts $report [format "hold buffers %d, %.0f um2, %.2f%% of cell area (%.0f um2)" $hold_cells $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $report
