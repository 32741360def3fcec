set mode shift
source constraints/tse_stripe.sdc
