source flow/common/metal5_straps.tcl
source flow/tse_top/partition_joins.tcl
source flow/tse_top/supply_taps.tcl
