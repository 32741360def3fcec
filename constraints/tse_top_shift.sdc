set mode shift
source constraints/tse_top.sdc
