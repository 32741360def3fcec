source flow/common/pin_rows.tcl

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set middle [expr {$width / 2}]

# The stream pins keep the sensor interface's order, west to east:
#   ev_valid ev_ready ev_data[63:0] | clk | feat_valid feat_ready feat_last feat_data[63:0]
# The event pins span the FIFO pair west of the middle, one lane under each
# macro; the feature pins start east of clk.
set events [list ev_valid ev_ready {*}[port_bits ev_data decreasing]]
set features [list feat_valid feat_ready feat_last {*}[port_bits feat_data decreasing]]
set fifo [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set fifo_span [expr {2 * [$fifo getWidth] / double([$block getDbUnitsPerMicron]) + $::env(FIFO_CHANNEL)}]
set event_pitch [expr {floor($fifo_span / [llength $events] / 0.48) * 0.48}]
place_pin_row south [expr {$middle - $::env(FIFO_CHANNEL) - $event_pitch * [llength $events]}] $event_pitch $events
place_pin_row south $middle 1.0 clk
place_pin_row south [expr {$middle + 40.0}] 10.0 $features

# ring, reset and test pins on the west edge, beside the spine
set west [list rst_n ring_rst_n ring_clk ring_sel ring_din ring_dout test_mode scan_en \
  {*}[port_bits scan_in] {*}[port_bits scan_out]]
place_pin_row west 40.0 4.0 $west
