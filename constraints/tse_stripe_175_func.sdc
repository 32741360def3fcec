set mode func
source constraints/tse_stripe_175.sdc
