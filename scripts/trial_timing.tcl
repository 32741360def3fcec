# Timing of a routed level's netlist and parasitics against other
# constraints, at one corner: the worst slacks, and every failing setup
# endpoint with its start, slack and logic depth, written as a table for
# scripts/trial_classes.py.
#
# Environment: TOP, NETLIST, SPEF, SDC (the mode's constraints), LIBS (the
# corner's Liberty files, the level's macros and partitions included),
# TABLE (the endpoint table to write), TITLE.

set title $env(TITLE)
foreach path [concat [list $env(NETLIST) $env(SPEF) $env(SDC)] $env(LIBS)] {
  if {![file readable $path]} {
    puts "FAIL $title: $path is missing"
    exit 1
  }
}
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)
set clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)
# loads that the constraints set are timed right once the wires are in
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# each driver with loads has parasitics (spare cells' outputs have none)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "FAIL $title: the annotation report has no count of unannotated drivers"
  exit 1
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} continue
  if {![llength $pin] && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]]} continue
  lappend unannotated $name
}
if {[llength $unannotated]} {
  puts "FAIL $title: [llength $unannotated] drivers with loads but without parasitics, [lindex $unannotated 0] the first"
  exit 1
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $title $setup_wns $setup_tns $hold_wns]

# the cell of a pin, or the port itself, and its library cell
proc owner {pin} {
  if {[get_property $pin is_port]} {
    return [list [get_full_name $pin] port]
  }
  set cell [get_cells -of_objects $pin]
  return [list [get_full_name $cell] [get_property $cell ref_name]]
}

set channel [open $env(TABLE) w]
puts $channel "endpoint,endpoint_cell,endpoint_ref,startpoint,startpoint_cell,startpoint_ref,slack_ns,depth,arrival_ns,required_ns"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0] {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  lassign [owner $end] end_cell end_ref
  lassign [owner $start] start_cell start_ref
  # logic depth: the cells that the path passes through after its start
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  set depth [expr {max(0, [llength [lsort -unique $cells]] - ($start_ref eq "port" ? 0 : 1))}]
  puts $channel [join [list [get_full_name $end] $end_cell $end_ref [get_full_name $start] $start_cell $start_ref \
    [format %.3f [get_property $path slack]] $depth [format %.3f [get_property $path arrival]] \
    [format %.3f [get_property $path required]]] ,]
  incr count
}
close $channel
puts "$title: $count failing setup endpoints written to $env(TABLE)"
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3

# the boundary: the worst setup slack of each port with a path, and at a
# top, of each partition pin, for the port budgets
proc worst_of {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}
puts "boundary slacks (port or pin, direction, worst setup slack ns)"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set slack [worst_of -from $port]
  } else {
    set slack [worst_of -to $port]
  }
  if {$slack ne ""} {
    puts [format "boundary %s %s %.3f" $name [get_property $port direction] $slack]
  }
}
foreach cell [get_cells -quiet -filter "is_hierarchical == false" *] {
  if {![string match tse_stripe [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell] {
    set slack [worst_of -through $pin]
    if {$slack ne ""} {
      puts [format "boundary %s %s %.3f" [get_full_name $pin] [get_property $pin direction] $slack]
    }
  }
}

# the SRAMs' pins, for their clock offset: the worst setup and hold slack
# of the paths that start at their outputs (read) and end at their inputs
# (write)
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {![llength $paths]} { return "none" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
set sram_cells [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $sram_cells]} {
  set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
  set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
  set sram_clocks [get_pins -of_objects $sram_cells -filter "name =~ *CLK"]
  puts "sram read setup [worst_slack max -through $sram_outputs] hold [worst_slack min -through $sram_outputs]"
  puts "sram write setup [worst_slack max -to $sram_inputs] hold [worst_slack min -to $sram_inputs]"
}
