# Release 1.4: the 175 MHz top with the spare-cell clusters of release
# 1.2, placed on its routed database as in 1.2
include flow/tse_top_175/config.mk

export SPARE_REPORT = build/tse_top_175_spares/spares.txt
export SPARE_MAP = build/tse_top_175_spares/spare_map.csv

# a cluster within 200 um of every placed cell, one more beside each
# control unit; spare registers on clk
export SPARE_REACH = 200
export SPARE_UNITS = u_cfg u_ring u_dispatch u_feat_merge u_bist
export SPARE_CLOCK = clk
# At the 1.2 reaches (50 and 150 um) cluster 24 found no tap with room
# within four reaches, as in the partition, and cluster 17, at the spine's
# east end past the last of the top's registers, finds none within four
# reaches of 150 to 300 um. Registers join an existing leaf with room
# within 150 um, a cluster that finds no tap takes a leaf buffer of its
# own on another cluster's spare leaf within 300 um, and taps reach 400 um
# with the last leaf buffer of each chain at the registers, so that no
# register's clock comes over a long wire.
export SPARE_LEAF_REACH = 150
export SPARE_TAP_REACH = 400
export SPARE_SHARED_REACH = 300
export SPARE_LEAF_AT_CLUSTER = 1
