# Release 1.2: the 1.0 partition with spare-cell clusters, with the
# partition's own settings
include flow/tse_stripe/config.mk

export SPARE_REPORT = build/tse_stripe_spares/spares.txt
export SPARE_MAP = build/tse_stripe_spares/spare_map.csv

# a cluster within 200 um of every placed cell, one more beside the slot
# scheduler (u_in) and the feature output
export SPARE_REACH = 200
export SPARE_UNITS = u_in u_feat_out
export SPARE_CLOCK = clk
export SPARE_LEAF_REACH = 50
export SPARE_TAP_REACH = 150
