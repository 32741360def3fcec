source flow/common/pin_rows.tcl

# every port on the south edge, facing the spine: clk at the middle, the
# entry side and register bus to the west of it, features to the east
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set middle [expr {$width / 2}]
set pitch 2.88

set west {}
foreach port {rst_n test_mode scan_en scan_in cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid cfg_rdata ev_valid ev_ready ev_data} {
  lappend west {*}[port_bits $port]
}
set east {}
foreach port {feat_valid feat_ready feat_last feat_data scan_out} {
  lappend east {*}[port_bits $port]
}

place_pin_row south [expr {$middle - $pitch * [llength $west]}] $pitch $west
place_pin_row south $middle $pitch clk
place_pin_row south [expr {$middle + $pitch}] $pitch $east
