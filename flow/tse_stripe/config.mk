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

# macros: channel heights between facing pin rows, sized from their cells
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = flow/tse_stripe/macros.tcl
export STACK_PAIR_CHANNEL = 174
export STACK_SINGLE_CHANNEL = 107
export STACK_STATE_CHANNEL = 107
export STACK_STRIP_WIDTH = 60
export TAPCELL_TCL = flow/common/rows.tcl

# power grid
export PDN_TCL = flow/tse_stripe/pdn.tcl

# placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export SCAN_CHAINS = clk:0,1,2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
