set mode func
source constraints/tse_stripe.sdc
