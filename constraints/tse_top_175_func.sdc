set mode func
source constraints/tse_top_175.sdc
