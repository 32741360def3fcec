export DESIGN_NAME = tse_top
export DESIGN_NICKNAME = tse_top
export PLATFORM = ihp-sg13g2
export SDC_FILE = constraints/tse_top.sdc

# the FIFO SRAMs and the partition's views, at both corners
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STRIPE_VIEWS ?= build/tse_stripe/views
export ADDITIONAL_LEFS = $(SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(STRIPE_VIEWS)/tse_stripe.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(STRIPE_VIEWS)/tse_stripe_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $(STRIPE_VIEWS)/tse_stripe_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib $(STRIPE_VIEWS)/tse_stripe_typ.lib
export ADDITIONAL_GDS = $(SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds build/tse_stripe/final.gds
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# floorplan
include flow/floorplan.mk
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) $(shell awk 'BEGIN { print $(TOP_WIDTH) - $(TOP_MARGIN), $(TOP_HEIGHT) - $(TOP_MARGIN) }')
export MAKE_TRACKS = flow/common/tracks.tcl
export FASTROUTE_TCL = flow/common/fastroute.tcl
export FOOTPRINT_TCL = flow/tse_top/pins.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# macros: partitions along the north edge, the FIFO pair in the spine
# behind the event pins
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = flow/tse_top/macros.tcl
export SPINE_INPUT_BAND = 40
export FIFO_CHANNEL = 120
export FIFO_TOP_BAND = 20
export TAPCELL_TCL = flow/common/rows.tcl

# power grid, its joins to the partitions and the supply taps; Metal5 as in
# the partition
export PDN_TCL = flow/tse_top/pdn.tcl
export POST_PDN_TCL = flow/tse_top/post_pdn.tcl
export M5_STRAP_WIDTH = 1.2
export M5_STRAP_ROWS = 10
export M5_BAR_STRAP_WIDTH = 1.2
export STRIPE_CHANNEL

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export SCAN_CHAINS = clk:12,13,14 ring_clk:15
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# clock tree
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -latency_as_skew
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/cts.tcl
export FLOW_SDC = constraints/tse_top.sdc
export HOLD_SLACK_MARGIN = 0.1

# Setup margins of repair after the tree and at global route, then on the
# extracted routes. Global-route estimates read the spine's long register
# bus and scan nets 0.3 to 0.5 ns better than their extraction, so repair
# before routing keeps 0.3 ns at the top.
export SETUP_SLACK_MARGIN = 0.3
export ROUTED_SETUP_MARGIN = 0.1

# Final parasitics as sign-off extracts them, and the wire capacitance of
# each corner against that nominal extraction: the kit's maximum and
# minimum RC, with resistance nominal, as sign-off reads its slow and fast
# corners
export POST_FINAL_REPORT_TCL = flow/common/final_extraction.tcl
export CORNER_CAPACITANCE = slow 1.12 fast 0.88

# routing: antenna diodes at the partitions' edges, and fill cells only,
# since decap cells break Metal1 spacing
export PRE_GLOBAL_ROUTE_TCL = flow/tse_top/antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
