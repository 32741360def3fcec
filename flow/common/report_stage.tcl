# Timing of a saved stage (STAGE, the .odb and .sdc in the results folder)
# on PARASITICS (placement, global_routing or a SPEF file): worst and total
# negative slack over both corners, the worst setup endpoints and paths at
# the slow corner and the worst hold endpoints at the fast one, and the cell
# area, written to REPORT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
if {[llength [get_clocks -quiet *]] && $::env(STAGE) ni {2_floorplan 3_place}} {
  set_propagated_clock [all_clocks]
}
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default { read_spef $::env(PARASITICS) }
}

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_fill_* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set report [open $::env(REPORT) w]
puts $report "stage $::env(STAGE), parasitics $::env(PARASITICS)"
puts $report [format "setup wns %.3f ns" [sta::worst_slack -max]]
puts $report [format "setup tns %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "hold wns %.3f ns" [sta::worst_slack -min]]
puts $report [format "hold tns %.3f ns" [sta::total_negative_slack -min]]
puts $report [format "cell area %.0f um2" $cell_area]
close $report
report_checks -path_delay max -scenes slow -group_path_count 40 -format end -digits 3 >> $::env(REPORT)
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout capacitance slew} -digits 3 >> $::env(REPORT)
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 4 -fields {fanout capacitance slew} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 3 >> $::env(REPORT)
