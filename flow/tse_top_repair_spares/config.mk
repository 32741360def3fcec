# Release 1.7: the routed tse_top_repair_base with the spare-cell clusters of
# release 1.2, placed on its routed database by the 1.2 stage, with the
# reaches that the 1.4 top needed
include flow/tse_top_repair_base/config.mk

export SPARE_REPORT = build/tse_top_repair_spares/spares.txt
export SPARE_MAP = build/tse_top_repair_spares/spare_map.csv

# a cluster within 200 um of every placed cell, one more beside each
# control unit; spare registers on clk. Registers join an existing leaf
# with room within 150 um, a cluster that finds no tap takes a leaf buffer
# of its own on another cluster's spare leaf within 300 um, and taps reach
# 400 um. Each chain of leaf buffers starts at its tap, so that a tap
# drives one buffer's input beside it: with the chain's last buffer at the
# registers instead (the 1.4 top's setting), leaf clknet_leaf_77_clk drove
# 403 um of wire to cluster 27's chain, its u_cfg registers' clock slew
# rose from 0.09 to 0.45 ns, and setup fell from +0.185 to -0.274 ns.
export SPARE_REACH = 200
export SPARE_UNITS = u_cfg u_ring u_dispatch u_feat_merge u_bist
export SPARE_CLOCK = clk
export SPARE_LEAF_REACH = 150
export SPARE_TAP_REACH = 400
export SPARE_SHARED_REACH = 300
export SPARE_LEAF_AT_CLUSTER = 0
