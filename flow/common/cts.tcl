# The tree has built the SRAM clock pins' offset, so the latency that stood
# for it goes, and the constraints are read again: port delays now count
# from the registers' mean clock arrival.
set sram_clock_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend sram_clock_pins {*}[get_pins -of_objects $macro -filter "name =~ *CLK"]
}
unset_clock_latency $sram_clock_pins
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]

# setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
