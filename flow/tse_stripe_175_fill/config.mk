# Release 1.6 at 175 MHz: the routed 1.4 partition after its spare stage
# with its TopMetal1 supply straps, which are its supply pins, widened from
# 2 to 3 um
include flow/tse_stripe_175_spares/config.mk

export STRAP_LAYER = TopMetal1
export STRAP_FROM_WIDTH = 2.0
export STRAP_TO_WIDTH = 3.0
export STRAP_REPORT = build/tse_stripe_175_fill/straps.txt
