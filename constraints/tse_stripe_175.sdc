source /opt/signoff/sdc.tcl

# Release 1.4: the 175 MHz speed grade of the release 1.3 design

# the mode files set func or shift; the flow reads this file alone, times
# func and leaves scan_en free, so that it gets a buffer tree
if {![info exists mode]} {
  set mode flow
}
set clk_period [expr {$mode eq "shift" ? 40.0 : 5.714}]

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# SRAM clock pins run sram_offset ns ahead of the registers that launch
# their inputs and capture their outputs: the read data's clock-to-output
# then fits the shorter period at the slow corner, and the macros' input
# hold holds at the fast corner. The flow builds that branch of the tree
# early; until the tree exists the offset stands here as latency.
set sram_offset 1.4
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

# port budgets, half the period on each side of the boundary
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $clk_period}]

# entries
set_input_delay {*}$outside -max $budget [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports ev_ready]
set_output_delay {*}$outside -min 0.0 [get_ports ev_ready]

# features
set_input_delay {*}$outside -max $budget [get_ports feat_ready]
set_input_delay {*}$outside -min 0.1 [get_ports feat_ready]
set_output_delay {*}$outside -max $budget [get_ports {feat_valid feat_data[*] feat_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {feat_valid feat_data[*] feat_last}]

# register bus
set_input_delay {*}$outside -max $budget [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rvalid cfg_rdata[*]}]

# scan
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
  # scan_en is static; in the flow it is timed only to get its buffer tree
  set_input_delay {*}$outside -max [expr {0.2 * $clk_period}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0.1 [get_ports scan_en]
}

# rst_n is asserted asynchronously and released through the partition's own
# synchronizer (in test mode it reaches every register's clear directly), so
# it is bounded to one period and has no hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
