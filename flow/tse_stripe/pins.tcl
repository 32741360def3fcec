source flow/common/pin_rows.tcl

# every port on the south edge, facing the spine, east of the state pair in
# the south-west corner: the entry side and register bus first, clk, then
# the features
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($micron)}]
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set state_east [expr {[[$block getCoreArea] xMin] / double($micron) + 2 * [$sram getHeight] / double($micron) \
  + $::env(STACK_STATE_CHANNEL) + [lindex $::env(MACRO_PLACE_HALO) 0]}]
set pitch 2.88

set west {}
foreach port {rst_n test_mode scan_en scan_in cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid cfg_rdata ev_valid ev_ready ev_data} {
  lappend west {*}[port_bits $port]
}
set east {}
foreach port {feat_valid feat_ready feat_last feat_data scan_out} {
  lappend east {*}[port_bits $port]
}

set clock [expr {($state_east + $width) / 2 + $pitch * ([llength $west] - [llength $east]) / 2}]
set clock [expr {round($clock / 0.48) * 0.48}]
place_pin_row south [expr {$clock - $pitch * [llength $west]}] $pitch $west
place_pin_row south $clock $pitch clk
place_pin_row south [expr {$clock + $pitch}] $pitch $east
