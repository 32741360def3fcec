# Release 1.7 at 156.25 MHz: the repaired top laid out anew from its RTL,
# with the 1.0 top's outline, pins, macros, grid and settings. Its flow
# takes the views of the partition without spares, as the 1.0 top's did
# (the spare registers' late clock would set the top's tree, see
# tse_top_175), and the GDS of the 1.6 partition, widened and filled.
STRIPE_VIEWS = build/tse_stripe/views
include flow/tse_top/config.mk
export ADDITIONAL_GDS = $(SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds build/tse_stripe_fill/final.gds

# room for a spare cluster in the strip under the FIFO SRAMs, kept free of
# cells from global placement to the fill cells (see the hooks)
export PRE_GLOBAL_PLACE_TCL = flow/tse_top_repair_base/place_spare_room.tcl
export PRE_FILLCELL_TCL = flow/tse_top_repair_base/route_spare_room.tcl
export SPARE_ROOM = 600 10 660 51
