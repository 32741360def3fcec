set mode $env(MODE)
set corner $env(CORNER)
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set title "flat budgets $mode $corner"
set sdc constraints/tse_top_$mode.sdc
if {[info exists env(TOP_SDC)]} {
  set sdc $env(TOP_SDC)
}

# inputs
set top_spef $env(TOP_PARASITICS)/$corner_name.spef
set view $env(PARTITION_VIEWS)/tse_stripe_$corner.lib
foreach path [list $env(TOP_NETLIST) $top_spef $view $sdc] {
  if {![file readable $path]} {
    puts "FAIL $title: $path is missing"
    exit 1
  }
}

# The top as its own sign-off sees it: every partition a block of its
# timing view at this corner, so that the register nearest the mean clock
# arrival, from which the port budgets count, is one of the top's.
read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $view
read_verilog $env(TOP_NETLIST)
link_design tse_top
foreach partition {u_stripe0 u_stripe1 u_stripe2 u_stripe3} {
  set cell [get_cells -quiet $partition]
  if {![llength $cell] || [get_property $cell ref_name] ne "tse_stripe"} {
    puts "FAIL $title: $partition is not a tse_stripe block"
    exit 1
  }
}

# wires first, so that the budgets resolve on them with the tree built
read_spef $top_spef
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $env(BUDGETS)

# every input budget of a clock counts from one register
set channel [open $env(BUDGETS)]
set budgets [split [read $channel] \n]
close $channel
set references {}
foreach line $budgets {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
    dict lappend references $clock $pin
  }
}
foreach clock {clk ring_clk} {
  set pins [lsort -unique [expr {[dict exists $references $clock] ? [dict get $references $clock] : {}}]]
  if {[llength $pins] != 1} {
    puts "FAIL $title: the input budgets of $clock count from [llength $pins] registers"
    exit 1
  }
  puts "$title: $clock budgets count from [lindex $pins 0]"
}
puts "PASS $title"
