# Release 1.4: the 175 MHz partition with the spare-cell clusters of
# release 1.2, placed on its routed database as in 1.2
include flow/tse_stripe_175/config.mk

export SPARE_REPORT = build/tse_stripe_175_spares/spares.txt
export SPARE_MAP = build/tse_stripe_175_spares/spare_map.csv

# a cluster within 200 um of every placed cell, one more beside the slot
# scheduler (u_in) and the feature output
export SPARE_REACH = 200
export SPARE_UNITS = u_in u_feat_out
export SPARE_CLOCK = clk
# The 175 MHz tree has fewer buffered branches with room for a spare leaf
# (9 last and 20 higher branches, against 25 and 37 in release 1.2) for
# 46 clusters, and at the 1.2 reaches (50 and 150 um) cluster 39, at the
# south edge, found no tap with room within four reaches. Registers join
# an existing leaf with room within 150 um, and a cluster that finds no
# tap takes a leaf buffer of its own on another cluster's spare leaf
# within 300 um. Taps stay within 150 um, since a leaf buffer at a tap
# 288 um from its registers gave them a clock slew of 155 ps at the
# typical corner, over the 150 ps limit.
export SPARE_LEAF_REACH = 150
export SPARE_TAP_REACH = 150
export SPARE_SHARED_REACH = 300
