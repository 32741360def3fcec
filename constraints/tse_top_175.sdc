source /opt/signoff/sdc.tcl

# Release 1.4: the 175 MHz speed grade of the release 1.3 design

# the mode files set func or shift; the flow reads this file alone and
# times func with scan_en free
if {![info exists mode]} {
  set mode flow
}
set clk_period [expr {$mode eq "shift" ? 40.0 : 5.714}]
set ring_period [expr {$mode eq "shift" ? 40.0 : 50.0}]

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring_clk, asynchronous to clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# SRAM clock pins run sram_offset ns ahead of the registers that launch
# their inputs and capture their outputs: the read data's clock-to-output
# then fits the shorter period at the slow corner, and the macros' input
# hold holds at the fast corner. The flow builds that branch of the tree
# early; until the tree exists the offset stands here as latency.
set sram_offset 1.2
set sram_clock_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend sram_clock_pins {*}[get_pins -of_objects $macro -filter "name =~ *CLK"]
}
if {![info exists clock_tree_built] || !$clock_tree_built} {
  set_clock_latency [expr {-$sram_offset}] $sram_clock_pins
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test inputs, held by mode at sign-off
if {$mode ne "shift"} {
  # test mode is off in functional mode and in the flow
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  # scan is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # shift mode holds scan enable and test mode at 1
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# drivers and loads; timing views are written without the driver
if {![info exists timing_view] || !$timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# event stream from the adjacent sensor interface
set_input_delay {*}$core -max 2.9 [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core -min 0.1 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core -max 2.9 [get_ports ev_ready]
set_output_delay {*}$core -min 0.0 [get_ports ev_ready]

# feature stream to a consumer across the die; feat_ready is the output
# stage's load enable, the top's only combinational input path
set_input_delay {*}$core -max 3.2 [get_ports feat_ready]
set_input_delay {*}$core -min 0.1 [get_ports feat_ready]
set_output_delay {*}$core -max 3.2 [get_ports {feat_valid feat_data[*] feat_last}]
set_output_delay {*}$core -min 0.0 [get_ports {feat_valid feat_data[*] feat_last}]

# register ring at 40% of the ring period
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {ring_sel ring_din}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_sel ring_din}]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports ring_dout]
set_output_delay {*}$ring -min 0.0 [get_ports ring_dout]

# scan: bits 0 to 14 on clk (the partitions' chains and the top's core
# chains), bit 15 on ring_clk, at half the period
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 15} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.1 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.5 * $clk_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max [expr {0.5 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0.1 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max [expr {0.5 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[15]}]
# scan_en has no input delay in the flow: both modes hold it by case
# analysis, and at the functional period its path through the spine into
# each partition's own tree (2.66 ns of setup at the slow corner) is one
# that no mode has; repair's fanout and slew limits still buffer it

# Each reset is asserted asynchronously and released through its domain's
# synchronizers (in test mode it reaches every register's clear directly),
# so it is bounded to one period of its domain and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The ring handshake crosses through tse_sync (request and acknowledge), and
# the frame and read data that it qualifies are held while they cross. Each
# crossing is bounded to one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
