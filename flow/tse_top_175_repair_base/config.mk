# Release 1.7 at 175 MHz: the repaired top laid out anew from its RTL, with
# the 1.4 top's outline, pins, macros, grid and settings, on the views of
# the 175 MHz partition without spares, as the 1.4 top's flow, and the GDS
# of the 1.6 partition of the grade, widened and filled
include flow/tse_top_175/config.mk
export ADDITIONAL_GDS = $(SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds build/tse_stripe_175_fill/final.gds

# after the tree, the 1.4 top's partition input buffers, then a buffer on
# every signal net longer than LONG_WIRE_LENGTH um (see the hook)
export POST_CTS_TCL = flow/tse_top_175_repair_base/clock_long_wires.tcl
export LONG_WIRE_LENGTH = 1500
