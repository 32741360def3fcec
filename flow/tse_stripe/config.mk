export DESIGN_NAME = tse_stripe
export DESIGN_NICKNAME = tse_stripe
export PLATFORM = ihp-sg13g2
export SDC_FILE = constraints/tse_stripe.sdc

# SRAMs at both corners
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# floorplan
include flow/floorplan.mk
export DIE_AREA = 0 0 $(STRIPE_WIDTH) $(STRIPE_HEIGHT)
export CORE_AREA = 2.4 3.78 $(shell awk 'BEGIN { print $(STRIPE_WIDTH) - 2.4, $(STRIPE_HEIGHT) - 3.78 }')
export MAKE_TRACKS = flow/common/tracks.tcl
export FASTROUTE_TCL = flow/common/fastroute.tcl
export FOOTPRINT_TCL = flow/tse_stripe/pins.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# macros upright: channel widths between facing pin columns, sized from
# their cells and the nets that leave them
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = flow/tse_stripe/macros.tcl
export STACK_PAIR_CHANNEL = 160
export STACK_SINGLE_CHANNEL = 100
export STACK_STATE_CHANNEL = 150
export TAPCELL_TCL = flow/common/rows.tcl

# power grid; Metal5 straps 1.2 um wide on every fifth rail, VDD and VSS
# alternating, and one over each SRAM supply bar
export PDN_TCL = flow/tse_stripe/pdn.tcl
export POST_PDN_TCL = flow/common/metal5_straps.tcl
export M5_STRAP_WIDTH = 1.2
export M5_STRAP_ROWS = 10
export M5_BAR_STRAP_WIDTH = 1.2

# placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export SCAN_CHAINS = clk:0,1,2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# clock tree
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -latency_as_skew
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/cts.tcl
export FLOW_SDC = constraints/tse_stripe.sdc
export HOLD_SLACK_MARGIN = 0.1

# setup margins of repair after the tree, at global route and on the
# extracted routes
export SETUP_SLACK_MARGIN = 0.1
export ROUTED_SETUP_MARGIN = 0.1

# Final parasitics as sign-off extracts them, and the wire capacitance of
# each corner against that nominal extraction: the kit's maximum and
# minimum RC, with resistance nominal, as sign-off reads its slow and fast
# corners
export POST_FINAL_REPORT_TCL = flow/common/final_extraction.tcl
export CORNER_CAPACITANCE = slow 1.12 fast 0.88

# routing: fill cells only, since decap cells break Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
