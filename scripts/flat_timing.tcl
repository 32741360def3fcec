set mode $env(MODE)
set corner $env(CORNER)
set partitions {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set title "flat timing $mode $corner"

# inputs
set top_spef $env(TOP_PARASITICS)/$corner_name.spef
set partition_spef $env(PARTITION_PARASITICS)/$corner_name.spef
foreach path [list $env(TOP_NETLIST) $env(PARTITION_NETLIST) $top_spef $partition_spef $env(SDC)] {
  if {![file readable $path]} {
    puts "FAIL $title: $path is missing"
    exit 1
  }
}

# Libraries, netlists and the top's constraints with its port budgets
# resolved as the top's own sign-off resolves them. Resolved flat, they
# would count from a register inside a partition, whose clock arrives up
# to 0.2 ns earlier than the top's registers at the slow corner.
read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_verilog $env(PARTITION_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design tse_top
set clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# parasitics, the partition's read once for every copy
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}

# every driver with loads has parasitics, so names in the SPEF match the netlist
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} continue
  lappend unannotated $name
}
if {[llength $unannotated]} {
  puts "FAIL $title: [llength $unannotated] drivers without parasitics, [lindex $unannotated 0] the first"
  exit 1
}

# The boundary pins of every partition copy: a path through one of them
# crosses between the levels.
set boundary {}
foreach partition $partitions {
  set cell [get_cells $partition]
  if {![llength $cell] || [get_property $cell ref_name] ne "tse_stripe"} {
    puts "FAIL $title: $partition is not a linked tse_stripe"
    exit 1
  }
  lappend boundary {*}[get_pins $partition/*]
}

# whole design
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

# paths across the boundary
puts "worst setup path across the partition boundary"
report_checks -path_delay max -through $boundary -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
report_checks -path_delay max -through $boundary -group_path_count 10 -format end -digits 3
puts "worst hold path across the partition boundary"
report_checks -path_delay min -through $boundary -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -through $boundary -group_path_count 10 -format end -digits 3

# the worst of each path group; a search frees the paths of the one before,
# so each slack is taken at once
set boundary_slack {}
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -through $boundary]
  if {![llength $paths]} {
    puts "FAIL $title: no $delay path crosses the partition boundary"
    exit 1
  }
  lappend boundary_slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
lassign $boundary_slack boundary_setup boundary_hold

# Paths inside one level, which each level's sign-off also times: those
# that start and end in the top, or in one partition, and never leave it.
# A few paths to each endpoint are searched, since its worst may cross.
proc level_of {pin} {
  if {[regexp {^(u_stripe[0-3])/} [get_full_name $pin] -> partition]} {
    return $partition
  }
  return top
}

proc worst_inside {delay from to} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 20 \
      -endpoint_path_count 3 -unique_paths_to_endpoint] {
    set levels [lsort -unique [lmap point [get_property $path points] { level_of [get_property $point pin] }]]
    set slack [get_property $path slack]
    if {[llength $levels] == 1 && (![llength $worst] || $slack < [lindex $worst 0])} {
      set worst [list $slack [get_property $path startpoint] [get_property $path endpoint]]
    }
  }
  return $worst
}

set top_cells {}
foreach cell [get_cells *] {
  if {[get_name $cell] ni $partitions && ![get_property $cell is_hierarchical]} {
    lappend top_cells $cell
  }
}
set partition_cells [get_cells [lmap partition $partitions { string cat $partition /* }]]
set levels [dict create \
  top [list [concat [all_inputs -no_clocks] $top_cells] \
    [concat [all_outputs] [get_pins -of_objects $top_cells -filter "direction == input"]]] \
  partition [list $partition_cells [get_pins -of_objects $partition_cells -filter "direction == input"]]]
set inside {}
dict for {level ends} $levels {
  foreach {check delay} {setup max hold min} {
    set worst [worst_inside $delay {*}$ends]
    if {![llength $worst]} {
      puts "FAIL $title: no $check path inside the $level"
      exit 1
    }
    lassign $worst slack from to
    dict set inside $level $check $slack
    puts "worst $check path inside the $level"
    report_checks -path_delay $delay -through [get_property $from full_name] -to [get_property $to full_name] \
      -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
  }
}

puts [format "%s: setup wns %.3f ns tns %.3f ns, hold wns %.3f ns tns %.3f ns; across the boundary setup %.3f ns, hold %.3f ns" \
  $title $setup_wns $setup_tns $hold_wns $hold_tns $boundary_setup $boundary_hold]
puts [format "%s: inside the top setup %.3f ns, hold %.3f ns; inside a partition setup %.3f ns, hold %.3f ns" $title \
  [dict get $inside top setup] [dict get $inside top hold] [dict get $inside partition setup] [dict get $inside partition hold]]
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FAIL $title: negative slack"
  exit 1
}
puts "PASS $title"
