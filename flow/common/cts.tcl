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

# Every driver of a clock net keeps four sites free on each side from here
# on, because the tree's drivers switch every cycle and were the worst
# points of the static IR drop where they stood among other cells.
set clock_drivers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_drivers [$inst getName]
      break
    }
  }
}
if {![llength $clock_drivers]} {
  error "no driver of a clock net found"
}
set_placement_padding -instances [get_cells $clock_drivers] -left 4 -right 4
puts "clock drivers spread: [llength $clock_drivers]"

# setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
