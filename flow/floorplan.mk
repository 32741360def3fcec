# Partition outline (um). The placed cells (about 590,000 um2) fill 62% of
# the rows outside the upright macros and their halos (951,000 um2): the
# pin channels between the banks, the state pair's channel and the logic
# below the banks. Width is a whole number of sites, height a whole number
# of rows.
STRIPE_WIDTH := 1025.28
STRIPE_HEIGHT := 1784.16

# top outline, 2:1: four partitions side by side with channels under 40 um,
# which leaves a spine of about 0.3 mm along the south edge
STRIPE_CHANNEL := 30.0
TOP_MARGIN := 10.0
TOP_WIDTH := $(shell awk 'BEGIN { print 4 * $(STRIPE_WIDTH) + 3 * $(STRIPE_CHANNEL) + 2 * $(TOP_MARGIN) }')
TOP_HEIGHT := $(shell awk 'BEGIN { print $(TOP_WIDTH) / 2 }')
