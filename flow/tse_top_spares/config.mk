# Release 1.2: the 1.1 top with spare-cell clusters, on the 1.2 partition's
# views, with the top's own settings
STRIPE_VIEWS = build/tse_stripe_spares/views
include flow/tse_top/config.mk
export ADDITIONAL_GDS = $(SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds build/tse_stripe_spares/final.gds

export SPARE_REPORT = build/tse_top_spares/spares.txt
export SPARE_MAP = build/tse_top_spares/spare_map.csv

# a cluster within 200 um of every placed cell, one more beside each
# control unit; spare registers on clk
export SPARE_REACH = 200
export SPARE_UNITS = u_cfg u_ring u_dispatch u_feat_merge u_bist
export SPARE_CLOCK = clk
export SPARE_LEAF_REACH = 50
export SPARE_TAP_REACH = 150

# as in release 1.1, since the extraction in the repair reads the read-data
# paths better than the final one
export ROUTED_SETUP_MARGIN = 0.2
