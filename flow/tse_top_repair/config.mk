# Release 1.7 at 156.25 MHz: the repaired top with its spares and the
# spine's TopMetal1 supply straps widened from 2 to 3 um, as in release
# 1.6, on the widened partition's views and its filled GDS
include flow/tse_top_repair_spares/config.mk
STRIPE_VIEWS = build/tse_stripe_fill/views
export ADDITIONAL_GDS = $(SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds build/tse_stripe_fill/final.gds

export STRAP_LAYER = TopMetal1
export STRAP_FROM_WIDTH = 2.0
export STRAP_TO_WIDTH = 3.0
export STRAP_REPORT = build/tse_top_repair/straps.txt
