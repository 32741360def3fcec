set mode shift
source constraints/tse_top_175.sdc
