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
foreach path [list $env(TOP_NETLIST) $env(PARTITION_NETLIST) $top_spef $partition_spef constraints/tse_top_$mode.sdc] {
  if {![file readable $path]} {
    puts "FAIL $title: $path is missing"
    exit 1
  }
}

# libraries, netlists and constraints
read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_verilog $env(PARTITION_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design tse_top
set clock_tree_built 1
read_sdc constraints/tse_top_$mode.sdc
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

puts [format "%s: setup wns %.3f ns tns %.3f ns, hold wns %.3f ns tns %.3f ns; across the boundary setup %.3f ns, hold %.3f ns" \
  $title $setup_wns $setup_tns $hold_wns $hold_tns $boundary_setup $boundary_hold]
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FAIL $title: negative slack"
  exit 1
}
puts "PASS $title"
