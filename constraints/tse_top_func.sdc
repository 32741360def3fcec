set mode func
source constraints/tse_top.sdc
