# Timing of a saved stage (STAGE, the .odb and .sdc in the results folder)
# on PARASITICS (placement, global_routing or the SPEF file of a nominal
# extraction): worst and total negative slack over both corners, the worst
# setup endpoints and paths at the slow corner and the worst hold endpoints
# at the fast one, and the cell area, written to REPORT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set tree_built [expr {[llength [get_clocks -quiet *]] && $::env(STAGE) ni {2_floorplan 3_place}}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# each corner's wires from the nominal extraction, with the capacitance
# scaled by its factor of CORNER_CAPACITANCE as sign-off scales it
set spef_files {}
if {$::env(PARASITICS) ni {placement global_routing}} {
  set channel [open $::env(PARASITICS)]
  set nominal [read $channel]
  close $channel
  foreach {corner factor} $::env(CORNER_CAPACITANCE) {
    if {[regsub -line {^\*C_UNIT\s+1\s+PF$} $nominal "*C_UNIT $factor PF" text] != 1} {
      error "$::env(PARASITICS) has no nominal capacitance unit"
    }
    dict set spef_files $corner $::env(OBJECTS_DIR)/[file rootname [file tail $::env(PARASITICS)]]_$corner.spef
    set channel [open [dict get $spef_files $corner] w]
    puts -nonewline $channel $text
    close $channel
  }
}

proc read_parasitics {spef_files} {
  switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
      dict for {corner file} $spef_files {
        read_spef -corner $corner $file
      }
    }
  }
}
read_parasitics $spef_files

# Port delays count from the registers' mean clock arrival, which the
# constraints find again on this stage's wires, as sign-off does. The
# parasitics are read once more, since loads that the constraints set are
# timed right only after that.
if {$tree_built} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(FLOW_SDC)]
  set_propagated_clock [all_clocks]
  read_parasitics $spef_files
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
