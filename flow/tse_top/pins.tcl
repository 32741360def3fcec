source flow/common/pin_rows.tcl

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set middle [expr {$width / 2}]

# The stream pins keep the sensor interface's order, west to east:
#   ev_valid ev_ready ev_data[63:0] | clk | feat_valid feat_ready feat_last feat_data[63:0]
# The event pins span the FIFO pair west of the middle, one lane over each
# macro; the feature pins start east of clk.
set events [list ev_valid ev_ready {*}[port_bits ev_data decreasing]]
set features [list feat_valid feat_ready feat_last {*}[port_bits feat_data decreasing]]
set event_pitch 20.0
place_pin_row south [expr {$middle - 40.0 - $event_pitch * [llength $events]}] $event_pitch $events
place_pin_row south $middle 1.0 clk
place_pin_row south [expr {$middle + 40.0}] 10.0 $features

# ring, reset and test pins on the west edge, beside the spine
set west [list rst_n ring_rst_n ring_clk ring_sel ring_din ring_dout test_mode scan_en \
  {*}[port_bits scan_in] {*}[port_bits scan_out]]
place_pin_row west 40.0 4.0 $west
