# Partition outline (um). The cells after scan replacement (544,000 um2)
# fill about 63% of the rows outside macros, halos and the routing strip
# (848,000 um2): the three timestamp-bank channels and the state channel
# between the macros, the column east of the strip and the south band.
# Width is a whole number of sites, height a whole number of rows.
STRIPE_WIDTH := 1025.28
STRIPE_HEIGHT := 1784.16

# top outline, 2:1: four partitions side by side with channels under 40 um,
# which leaves a spine of about 0.3 mm along the south edge
STRIPE_CHANNEL := 30.0
TOP_MARGIN := 10.0
TOP_WIDTH := $(shell awk 'BEGIN { print 4 * $(STRIPE_WIDTH) + 3 * $(STRIPE_CHANNEL) + 2 * $(TOP_MARGIN) }')
TOP_HEIGHT := $(shell awk 'BEGIN { print $(TOP_WIDTH) / 2 }')
