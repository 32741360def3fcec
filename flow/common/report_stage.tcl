# Timing of a saved stage (STAGE, the .odb and .sdc in the results folder),
# estimated from placement: worst and total negative slack over both
# corners, the worst setup endpoints and paths at the slow corner and the
# worst hold endpoints at the fast one, written to REPORT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "stage $::env(STAGE), placement estimate"
puts $report [format "setup wns %.3f ns" [sta::worst_slack -max]]
puts $report [format "setup tns %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "hold wns %.3f ns" [sta::worst_slack -min]]
puts $report [format "hold tns %.3f ns" [sta::total_negative_slack -min]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 40 -format end -digits 3 >> $::env(REPORT)
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout capacitance slew} -digits 3 >> $::env(REPORT)
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 4 -fields {fanout capacitance slew} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 3 >> $::env(REPORT)
