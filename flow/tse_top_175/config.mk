# Release 1.4: the top at 175 MHz on the 175 MHz partition's views, with
# the 1.0 top's outline, pins, macros and grid. The views are those of the
# partition without its spare cells, whose registers' late clock would
# otherwise set the top's tree; its GDS is the one with them.
STRIPE_VIEWS = build/tse_stripe_175/views
include flow/tse_top/config.mk
export ADDITIONAL_GDS = $(SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds build/tse_stripe_175_spares/final.gds
export SDC_FILE = constraints/tse_top_175.sdc
export FLOW_SDC = constraints/tse_top_175.sdc

# repair keeps 0.2 ns of setup margin on the extracted routes, and 0.3 ns
# before routing, since global-route estimates read the spine's long nets
# better than their extraction
export SETUP_SLACK_MARGIN = 0.3
export ROUTED_SETUP_MARGIN = 0.2


# the register bus's stage in the spine near the middle of the die, east of
# the FIFO pair's halo, between partitions 1 and 2's bus pins
export PRE_GLOBAL_PLACE_TCL = flow/tse_top_175/bus_stage.tcl
export BUS_STAGE_REGION = 2100 120 2400 300

# after the tree, a buffer before each partition input whose slew at the
# slow corner exceeds 0.4 ns (see the hook), then repair again
export POST_CTS_TCL = flow/tse_top_175/clock_partition_inputs.tcl
export PARTITION_INPUT_SLEW = 0.4
export PARTITION_INPUT_BUFFER = sg13g2_buf_8
