set mode shift
source constraints/tse_stripe_175.sdc
