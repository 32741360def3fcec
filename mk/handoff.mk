# Views of the partition for the top's flow and sign-off, from its routed
# database (of release 1.0 or 1.2): Liberty at each corner in a session of its own, and the LEF
# abstract, each corner with its own wire capacitance as the level's flow
# settings give it
view_libs_tse_stripe = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(call corner_suffix,$(1)).lib
corner_capacitance = $(shell sed -n 's/^export CORNER_CAPACITANCE = //p' flow/$(1)/config.mk)
# the constraints that the views are written from: the design's, or the
# level's own (VIEW_SDC_LEVEL)
view_sdc = $(or $(VIEW_SDC_$(1)),constraints/$(call design_of,$(1)).sdc)
define views_rule
$(foreach corner,$(CORNERS),$(eval $(call stamp_rule,$(1),views_$(corner),$(call results,$(1))/6_final.odb \
	$(call results,$(1))/6_final.spef $(call view_sdc,$(1)) flow/common/abstract.tcl flow/$(1)/config.mk \
	$(call view_libs_$(call design_of,$(1)),$(corner)))))
$(2)/$(call design_of,$(1))_%.lib: build/$(1)/stamps/views_%
	mkdir -p $(2)
	LEVEL=$(call design_of,$(1)) CORNER=$$* ODB=$(call results,$(1))/6_final.odb SPEF=$(call results,$(1))/6_final.spef \
	  SDC=$(call view_sdc,$(1)) CORNER_CAPACITANCE="$(call corner_capacitance,$(call design_of,$(1)))" \
	  LIBS="$$(call view_libs_$(call design_of,$(1)),$$*)" VIEWS=$(2) \
	  $(call pnr_session,flow/common/abstract.tcl) > build/$(1)/views_$$*.log 2>&1 || (tail -20 build/$(1)/views_$$*.log; exit 1)
$(2)/$(call design_of,$(1)).lef: $(2)/$(call design_of,$(1))_slow.lib ;
endef
$(eval $(call views_rule,tse_stripe,build/tse_stripe/views))

# Hand-off of both levels, of the release 1.1 top, of both release 1.2
# levels, of the release 1.3 top, of both 1.4 levels, of the release 1.5
# top of each grade and of both release 1.6 levels of each grade under
# build/handoff/LEVEL: GDS, LEF, netlist, parasitics
# of each corner, constraints and Liberty of each mode, the virus activity,
# the IR maps and, from 1.2 on, the spare map.
# Everything but the activity and the maps is made from the level's final
# DEF and GDS, which the flow's rules never rebuild from here.
# HANDOFF_LAYOUT_LEVEL names another folder of the same form, and
# HANDOFF_SIGNOFF_LEVEL another sign-off run. The 1.1, 1.2 and 1.3 levels keep
# their module names, so their files take the level's name and their
# netlists, views and constraints the module's.
HANDOFF = build/handoff
HANDOFF_LEVELS = $(LEVELS) tse_top_pixel_mask tse_stripe_spares tse_top_spares tse_top_stall_flag tse_stripe_175 tse_top_175 \
	tse_top_feat_stage tse_top_175_feat_stage tse_stripe_fill tse_stripe_175_fill tse_top_fill tse_top_175_fill
HANDOFF_MODES = func shift
HANDOFF_RAILS = VDD VSS
HANDOFF_RUN ?= handoff
HANDOFF_LAYOUT_tse_stripe ?= build/tse_stripe
HANDOFF_LAYOUT_tse_top ?= build/tse_top
HANDOFF_SIGNOFF_tse_stripe ?= build/signoff/tse_stripe
HANDOFF_SIGNOFF_tse_top ?= build/signoff/tse_top
HANDOFF_LAYOUT_tse_top_pixel_mask ?= build/tse_top_pixel_mask
HANDOFF_SIGNOFF_tse_top_pixel_mask ?= build/signoff/tse_top_pixel_mask
HANDOFF_LAYOUT_tse_stripe_spares ?= build/tse_stripe_spares
HANDOFF_SIGNOFF_tse_stripe_spares ?= build/signoff/tse_stripe_spares
HANDOFF_LAYOUT_tse_top_spares ?= build/tse_top_spares
HANDOFF_SIGNOFF_tse_top_spares ?= build/signoff/tse_top_spares
HANDOFF_LAYOUT_tse_top_stall_flag ?= build/tse_top_stall_flag
HANDOFF_SIGNOFF_tse_top_stall_flag ?= build/signoff/tse_top_stall_flag
# the 175 MHz levels: their layouts with spares, and constraints of their own
HANDOFF_LAYOUT_tse_stripe_175 ?= build/tse_stripe_175_spares
HANDOFF_SIGNOFF_tse_stripe_175 ?= build/signoff/tse_stripe_175
HANDOFF_LAYOUT_tse_top_175 ?= build/tse_top_175_spares
HANDOFF_SIGNOFF_tse_top_175 ?= build/signoff/tse_top_175
# the release 1.5 tops, each on the partition that its start was routed
# against
HANDOFF_LAYOUT_tse_top_feat_stage ?= build/tse_top_feat_stage
HANDOFF_SIGNOFF_tse_top_feat_stage ?= build/signoff/tse_top_feat_stage
HANDOFF_LAYOUT_tse_top_175_feat_stage ?= build/tse_top_175_feat_stage
HANDOFF_SIGNOFF_tse_top_175_feat_stage ?= build/signoff/tse_top_175_feat_stage
# the release 1.6 levels, whose GDS holds the fill
$(foreach level,tse_stripe_fill tse_stripe_175_fill tse_top_fill tse_top_175_fill,\
	$(eval HANDOFF_LAYOUT_$(level) ?= build/$(level))$(eval HANDOFF_SIGNOFF_$(level) ?= build/signoff/$(level)))

# the tops, and the partition level that each places
HANDOFF_TOPS = tse_top tse_top_pixel_mask tse_top_spares tse_top_stall_flag tse_top_175 tse_top_feat_stage tse_top_175_feat_stage \
	tse_top_fill tse_top_175_fill
handoff_block_tse_top = tse_stripe
handoff_block_tse_top_pixel_mask = tse_stripe
handoff_block_tse_top_spares = tse_stripe_spares
handoff_block_tse_top_stall_flag = tse_stripe_spares
handoff_block_tse_top_175 = tse_stripe_175
handoff_block_tse_top_feat_stage = tse_stripe_spares
handoff_block_tse_top_175_feat_stage = tse_stripe_175
handoff_block_tse_top_fill = tse_stripe_fill
handoff_block_tse_top_175_fill = tse_stripe_175_fill
HANDOFF_THREADS = 4
HANDOFF_OPENROAD ?= openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA ?= sta -no_splash -exit
HANDOFF_KLAYOUT_PYTHON ?= $(PYTHON_EXE)

handoff_lefs_tse_stripe = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
handoff_lefs_tse_top = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(HANDOFF)/tse_stripe/tse_stripe.lef
handoff_lefs_tse_top_pixel_mask = $(handoff_lefs_tse_top)
handoff_lefs_tse_stripe_spares = $(handoff_lefs_tse_stripe)
handoff_lefs_tse_top_spares = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(HANDOFF)/tse_stripe_spares/tse_stripe_spares.lef
handoff_lefs_tse_top_stall_flag = $(handoff_lefs_tse_top_spares)
handoff_lefs_tse_stripe_175 = $(handoff_lefs_tse_stripe)
handoff_lefs_tse_top_175 = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(HANDOFF)/tse_stripe_175/tse_stripe_175.lef
handoff_lefs_tse_top_feat_stage = $(handoff_lefs_tse_top_spares)
handoff_lefs_tse_top_175_feat_stage = $(handoff_lefs_tse_top_175)
handoff_lefs_tse_stripe_fill = $(handoff_lefs_tse_stripe)
handoff_lefs_tse_stripe_175_fill = $(handoff_lefs_tse_stripe)
handoff_lefs_tse_top_fill = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(HANDOFF)/tse_stripe_fill/tse_stripe_fill.lef
handoff_lefs_tse_top_175_fill = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(HANDOFF)/tse_stripe_175_fill/tse_stripe_175_fill.lef

# macro views of a level at a mode and corner
handoff_libs_tse_stripe = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(call corner_suffix,$(2)).lib
handoff_libs_tse_top = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(call corner_suffix,$(2)).lib \
	$(HANDOFF)/tse_stripe/tse_stripe_$(1)_$(2).lib
handoff_libs_tse_top_pixel_mask = $(call handoff_libs_tse_top,$(1),$(2))
handoff_libs_tse_stripe_spares = $(call handoff_libs_tse_stripe,$(1),$(2))
handoff_libs_tse_top_spares = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(call corner_suffix,$(2)).lib \
	$(HANDOFF)/tse_stripe_spares/tse_stripe_spares_$(1)_$(2).lib
handoff_libs_tse_top_stall_flag = $(call handoff_libs_tse_top_spares,$(1),$(2))
handoff_libs_tse_stripe_175 = $(call handoff_libs_tse_stripe,$(1),$(2))
handoff_libs_tse_top_175 = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(call corner_suffix,$(2)).lib \
	$(HANDOFF)/tse_stripe_175/tse_stripe_175_$(1)_$(2).lib
handoff_libs_tse_top_feat_stage = $(call handoff_libs_tse_top_spares,$(1),$(2))
handoff_libs_tse_top_175_feat_stage = $(call handoff_libs_tse_top_175,$(1),$(2))
handoff_libs_tse_stripe_fill = $(call handoff_libs_tse_stripe,$(1),$(2))
handoff_libs_tse_stripe_175_fill = $(call handoff_libs_tse_stripe,$(1),$(2))
handoff_libs_tse_top_fill = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(call corner_suffix,$(2)).lib \
	$(HANDOFF)/tse_stripe_fill/tse_stripe_fill_$(1)_$(2).lib
handoff_libs_tse_top_175_fill = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(call corner_suffix,$(2)).lib \
	$(HANDOFF)/tse_stripe_175_fill/tse_stripe_175_fill_$(1)_$(2).lib
cell_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m40C))

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(CORNERS),_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc $(foreach corner,$(CORNERS),_$(mode)_$(corner).lib)))
# The products split into those of the layout alone and those that read the
# level's sign-off run.
HANDOFF_SPARE_LEVELS = $(SPARE_LEVELS) tse_top_stall_flag tse_stripe_175 tse_top_175 tse_top_feat_stage tse_top_175_feat_stage \
	tse_stripe_fill tse_stripe_175_fill tse_top_fill tse_top_175_fill
HANDOFF_MASK_LEVELS = tse_top_stall_flag tse_top_feat_stage tse_top_175_feat_stage \
	tse_stripe_fill tse_stripe_175_fill tse_top_fill tse_top_175_fill
handoff_layout_products = $(addprefix $(HANDOFF)/$(1)/$(1), \
	$(if $(filter $(HANDOFF_SPARE_LEVELS),$(1)),_spare_map.csv _spare_clusters.csv) \
	$(if $(filter $(HANDOFF_MASK_LEVELS),$(1)),_mask_changes.txt))
handoff_signoff_products = $(addprefix $(HANDOFF)/$(1)/$(1),_virus_activity.tcl _virus_activity.txt \
	$(foreach rail,$(HANDOFF_RAILS),$(foreach map,$(HANDOFF_MAPS_$(1)),_$(rail)_$(map).png)))
handoff_products = $(call handoff_signoff_products,$(1)) $(call handoff_layout_products,$(1))

# IR maps of each level, from runs/ir: the 1.0 levels before and after the
# hot-spot work, the 1.1 top and the 1.2 levels on the 1.0 levels' scales
HANDOFF_MAPS_tse_stripe = before after
HANDOFF_MAPS_tse_top = before after
HANDOFF_MAPS_tse_top_pixel_mask = eco
HANDOFF_MAPS_tse_stripe_spares = spares
HANDOFF_MAPS_tse_top_spares = spares
HANDOFF_MAPS_tse_top_stall_flag = stall_flag
HANDOFF_MAPS_tse_stripe_175 = 175
HANDOFF_MAPS_tse_top_175 = 175
HANDOFF_MAPS_tse_top_feat_stage = feat_stage
HANDOFF_MAPS_tse_top_175_feat_stage = feat_stage
HANDOFF_MAPS_tse_stripe_fill = fill
HANDOFF_MAPS_tse_stripe_175_fill = fill
HANDOFF_MAPS_tse_top_fill = fill
HANDOFF_MAPS_tse_top_175_fill = fill

# module name of a level's scripts, where it is not the level's, and the
# constraints' name, where they are the level's own
handoff_design = $(if $(DESIGN_$(1)),DESIGN=$(DESIGN_$(1)) )$(if $(HANDOFF_CONSTRAINTS_$(1)),CONSTRAINTS=$(HANDOFF_CONSTRAINTS_$(1)) )
HANDOFF_CONSTRAINTS_tse_stripe_175 = tse_stripe_175
HANDOFF_CONSTRAINTS_tse_top_175 = tse_top_175
HANDOFF_CONSTRAINTS_tse_top_175_feat_stage = tse_top_175
HANDOFF_CONSTRAINTS_tse_stripe_175_fill = tse_stripe_175
HANDOFF_CONSTRAINTS_tse_top_175_fill = tse_top_175
handoff_constraints = $(or $(HANDOFF_CONSTRAINTS_$(1)),$(call design_of,$(1)))

.PHONY: handoff handoff-views views-vs-flat views-vs-flat-tse_top_pixel_mask views-vs-flat-tse_top_spares \
	views-vs-flat-tse_top_stall_flag views-vs-flat-tse_top_175 views-vs-flat-tse_top_feat_stage \
	views-vs-flat-tse_top_175_feat_stage views-vs-flat-tse_top_fill views-vs-flat-tse_top_175_fill
# The hand-off of the levels up to release 1.6, whose tops the metal
# changes build; make handoff builds those of the release that make signoff
# signs off (mk/repair.mk).
.PHONY: handoff-views-1.6 handoff-1.6
handoff-views-1.6: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
handoff-1.6: handoff-views-1.6 $(foreach level,$(HANDOFF_LEVELS),$(call handoff_products,$(level))) views-vs-flat \
	views-vs-flat-tse_top_pixel_mask views-vs-flat-tse_top_spares views-vs-flat-tse_top_stall_flag views-vs-flat-tse_top_175 \
	views-vs-flat-tse_top_feat_stage views-vs-flat-tse_top_175_feat_stage views-vs-flat-tse_top_fill views-vs-flat-tse_top_175_fill

# One level's hand-off: handoff-layout-LEVEL makes all that the layouts
# alone give (views, spare map, mask changes and, for a top, its views
# against flat timing), handoff-LEVEL adds what reads the sign-off run.
views_vs_flat_target = $(if $(filter tse_top,$(1)),views-vs-flat,views-vs-flat-$(1))
handoff_layout_targets = $(call handoff_views,$(1)) $(call handoff_layout_products,$(1)) \
	$(if $(filter $(HANDOFF_TOPS),$(1)),$(call views_vs_flat_target,$(1)))
.PHONY: $(foreach level,$(HANDOFF_LEVELS),handoff-layout-$(level) handoff-$(level))
$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-layout-$(level): $$(call handoff_layout_targets,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-$(level): handoff-layout-$(level) $$(call handoff_signoff_products,$(level))))

# A level's stamp holds the sha256 of its final DEF and GDS and changes only
# with them.
define handoff_rule
$(HANDOFF)/stamps/$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(HANDOFF_LAYOUT_$(1))/final.def $(HANDOFF_LAYOUT_$(1))/final.gds > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

# netlist and parasitics, extracted from the DEF as sign-off does
$(HANDOFF)/$(1)/$(1).v $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: $(HANDOFF)/stamps/$(1) \
		scripts/handoff_parasitics.tcl $(filter $(HANDOFF)/%,$(handoff_lefs_$(1)))
	mkdir -p $(HANDOFF)/logs
	LEVEL=$(1) $(call handoff_design,$(1))DEF=$(HANDOFF_LAYOUT_$(1))/final.def LEFS="$(handoff_lefs_$(1))" OUT=$(HANDOFF)/$(1) \
	  $(HANDOFF_OPENROAD) scripts/handoff_parasitics.tcl > $(HANDOFF)/logs/$(1)_parasitics.log 2>&1 \
	  || (tail -20 $(HANDOFF)/logs/$(1)_parasitics.log; exit 1)

# constraints of each mode, resolved at all corners
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(1),$(mode))))

# Liberty of each mode and corner, each in a session of its own; the LEF
# abstract comes with the first
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_liberty_rule,$(1),$(mode),$(corner)))))

# virus activity of the sign-off run on this layout, with a note of its run
# and window
$(HANDOFF)/$(1)/$(1)_virus_activity.tcl $(HANDOFF)/$(1)/$(1)_virus_activity.txt &: $(HANDOFF)/stamps/$(1) \
		scripts/handoff_activity.py $(call design_file,$(1)) $(wildcard $(addprefix $(HANDOFF_SIGNOFF_$(1))/,report.json activity/activity.tcl))
	python3 scripts/handoff_activity.py --level $(1) --signoff $(HANDOFF_SIGNOFF_$(1)) \
	  --def $(HANDOFF_LAYOUT_$(1))/final.def --activity $(HANDOFF)/$(1)/$(1)_virus_activity.tcl \
	  --note $(HANDOFF)/$(1)/$(1)_virus_activity.txt --design $(call design_file,$(1))

# IR maps
$(foreach rail,$(HANDOFF_RAILS),$(foreach stage,$(HANDOFF_MAPS_$(1)),$(eval $(call handoff_map_rule,$(1),$(rail)_$(stage)))))

# spare map: each cluster's place, and each spare cell's name, master and
# place, with its use where a connection table names it
$(HANDOFF)/$(1)/$(1)_spare_map.csv $(HANDOFF)/$(1)/$(1)_spare_clusters.csv &: $(HANDOFF)/stamps/$(1) scripts/spare_map.py \
		$(filter-out $(HANDOFF)/%,$(handoff_lefs_$(1))) $(HANDOFF_USED_$(1))
	mkdir -p $(HANDOFF)/$(1)
	python3 scripts/spare_map.py --def $(HANDOFF_LAYOUT_$(1))/final.def $(addprefix --lef ,$(filter-out $(HANDOFF)/%,$(handoff_lefs_$(1)))) \
	  $(addprefix --used ,$(HANDOFF_USED_$(1))) --cells $(HANDOFF)/$(1)/$(1)_spare_map.csv --clusters $(HANDOFF)/$(1)/$(1)_spare_clusters.csv
endef
HANDOFF_USED_tse_top_stall_flag = flow/tse_top_stall_flag/connections.csv
# at 156.25 MHz the 1.3 and 1.5 rows together (design review H1)
HANDOFF_USED_tse_top_feat_stage = $(FEAT_USED_tse_top_feat_stage)
HANDOFF_USED_tse_top_175_feat_stage = $(FEAT_USED_tse_top_175_feat_stage)
HANDOFF_USED_tse_top_fill = $(FEAT_USED_tse_top_feat_stage)
HANDOFF_USED_tse_top_175_fill = $(FEAT_USED_tse_top_175_feat_stage)

# The masks that each metal-only change touched, against its start: the
# 1.2 top for 1.3, the 1.3 top and the 1.4 top for the 1.5 tops, and each
# grade's 1.5 levels for 1.6.
handoff_mask_start_tse_top_stall_flag = tse_top_spares
handoff_mask_start_tse_top_feat_stage = tse_top_stall_flag
handoff_mask_start_tse_top_175_feat_stage = tse_top_175
handoff_mask_start_tse_stripe_fill = tse_stripe_spares
handoff_mask_start_tse_stripe_175_fill = tse_stripe_175
handoff_mask_start_tse_top_fill = tse_top_feat_stage
handoff_mask_start_tse_top_175_fill = tse_top_175_feat_stage
# the 1.6 levels add Activ fill, reported and not failed
$(foreach level,tse_stripe_fill tse_stripe_175_fill tse_top_fill tse_top_175_fill,$(eval HANDOFF_MASK_FILL_BASE_$(level) = 1/22))
define handoff_mask_rule
$(HANDOFF)/$(1)/$(1)_mask_changes.txt: $(HANDOFF)/stamps/$(1) $(HANDOFF)/stamps/$(handoff_mask_start_$(1)) scripts/mask_changes.py
	mkdir -p $$(@D)
	$$(MAKE) --no-print-directory mask-changes MASK_BEFORE=$(HANDOFF_LAYOUT_$(handoff_mask_start_$(1)))/final.gds \
	  MASK_AFTER=$(HANDOFF_LAYOUT_$(1))/final.gds MASK_REPORT=$$@ MASK_FILL_BASE="$(HANDOFF_MASK_FILL_BASE_$(1))"
endef
$(foreach level,$(HANDOFF_MASK_LEVELS),$(eval $(call handoff_mask_rule,$(level))))

define handoff_map_rule
$(HANDOFF)/$(1)/$(1)_$(2).png: $(wildcard runs/ir/$(1)_$(2).png)
	@test -s runs/ir/$(1)_$(2).png || { echo "FAIL IR map runs/ir/$(1)_$(2).png is missing"; exit 1; }
	mkdir -p $$(@D) && cp runs/ir/$(1)_$(2).png $$@
endef

define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF)/$(1)/$(1).v $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef \
		$(call handoff_libs_$(1),$(2),$(corner))) constraints/$(call handoff_constraints,$(1))_$(2).sdc \
		constraints/$(call handoff_constraints,$(1)).sdc scripts/handoff_sdc.tcl
	LEVEL=$(1) $(call handoff_design,$(1))MODE=$(2) NETLIST=$(HANDOFF)/$(1)/$(1).v PARASITICS=$(HANDOFF)/$(1) SDC_OUT=$$@.new \
	  $(foreach corner,$(CORNERS),LIBS_$(corner)="$(call handoff_libs_$(1),$(2),$(corner))") \
	  $(HANDOFF_STA) scripts/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)_$(2)_sdc.log 2>&1 \
	  || (tail -20 $(HANDOFF)/logs/$(1)_$(2)_sdc.log; exit 1)
	mv $$@.new $$@
endef

define handoff_liberty_rule
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib $(if $(filter func_slow,$(2)_$(3)),$(HANDOFF)/$(1)/$(1).lef) &: $(HANDOFF)/stamps/$(1) \
		$(HANDOFF)/$(1)/$(1)_$(3).spef $(call handoff_libs_$(1),$(2),$(3)) $(filter $(HANDOFF)/%,$(handoff_lefs_$(1))) \
		constraints/$(call handoff_constraints,$(1))_$(2).sdc constraints/$(call handoff_constraints,$(1)).sdc scripts/handoff_liberty.tcl
	THREADS=$(HANDOFF_THREADS) LEVEL=$(1) $(call handoff_design,$(1))MODE=$(2) CORNER=$(3) DEF=$(HANDOFF_LAYOUT_$(1))/final.def \
	  LEFS="$(handoff_lefs_$(1))" SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef LIBS="$(call handoff_libs_$(1),$(2),$(3))" \
	  LIBERTY=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib $(if $(filter func_slow,$(2)_$(3)),LEF=$(HANDOFF)/$(1)/$(1).lef) \
	  $(call pnr_session,scripts/handoff_liberty.tcl) > $(HANDOFF)/logs/$(1)_$(2)_$(3)_liberty.log 2>&1 \
	  || (tail -20 $(HANDOFF)/logs/$(1)_$(2)_$(3)_liberty.log; exit 1)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rule,$(level))))

# The partition's GDS as it is. Each top's holds the partition merged in by
# the flow, which must be the partition's present layout.
$(foreach block,tse_stripe tse_stripe_spares tse_stripe_175 tse_stripe_fill tse_stripe_175_fill,$(eval $(HANDOFF)/$(block)/$(block).gds: $(HANDOFF)/stamps/$(block) ; \
	mkdir -p $$(@D) && cp $(HANDOFF_LAYOUT_$(block))/final.gds $$@))
define handoff_top_gds_rule
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/stamps/$(1) $(HANDOFF)/stamps/$(handoff_block_$(1)) scripts/handoff_gds.py
	mkdir -p $$(@D)
	$(HANDOFF_KLAYOUT_PYTHON) scripts/handoff_gds.py --top $(HANDOFF_LAYOUT_$(1))/final.gds \
	  --block $(HANDOFF_LAYOUT_$(handoff_block_$(1)))/final.gds --cell tse_stripe --out $$@
endef
$(foreach top,$(HANDOFF_TOPS),$(eval $(call handoff_top_gds_rule,$(top))))

# The partition's views against flat timing, at each mode and corner. The
# views side reads the top's hand-off netlist, parasitics and constraints
# with the partition's LEF and Liberty. The flat side is the script of make
# flat-timing on both levels' hand-off netlists and parasitics and the top's
# hand-off constraints, so that both sides take the same extraction and the
# same budgets (make flat-timing extracts its own from the final DEFs);
# that script times the slow and fast corners only. A run that fails leaves
# LOG.failed, and the comparison then fails.
VIEWS_TOLERANCE_NS = 0.05
FLAT_CORNERS = slow fast

# checks with paths on one side only, as PORT:CHECK:REASON
VIEWS_ONE_SIDED = rst_n:hold:the partition constraints give rst_n no hold check (asynchronous assertion), \
	so its views carry no removal arc, while flat timing checks removal from the reset synchronizer of the top

# views and flat runs of a mode and corner: mode, corner, top level
define views_run
$(handoff_flat_$(3))/views_$(1)_$(2).log: scripts/views_vs_flat.tcl $(HANDOFF)/$(3)/$(3).v $(HANDOFF)/$(3)/$(3)_$(2).spef \
		$(HANDOFF)/$(3)/$(3)_$(1).sdc $(handoff_lefs_$(3)) $(call handoff_libs_$(3),$(1),$(2))
	@mkdir -p $$(@D) && rm -f $$@ $$@.failed
	@echo "views timing $(1) $(2)$(if $(DESIGN_$(3)), of $(3))"
	@SIDE=views MODE=$(1) CORNER=$(2) LEFS="$(handoff_lefs_$(3))" NETLIST=$(HANDOFF)/$(3)/$(3).v \
	  LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(call cell_corner,$(2)).lib $(call handoff_libs_$(3),$(1),$(2))" \
	  SPEF=$(HANDOFF)/$(3)/$(3)_$(2).spef SDC=$(HANDOFF)/$(3)/$(3)_$(1).sdc \
	  $(HANDOFF_OPENROAD) scripts/views_vs_flat.tcl > $$@.new 2>&1 && mv $$@.new $$@ \
	  || { mv $$@.new $$@.failed; echo "FAIL views timing $(1) $(2) (log $$@.failed)"; }
endef

define flat_run
$(handoff_flat_$(3))/flat_$(1)_$(2).log: scripts/views_vs_flat.tcl scripts/flat_timing.tcl $(HANDOFF)/$(3)/$(3)_$(1).sdc \
		$(foreach level,$(handoff_block_$(3)) $(3),$(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level)_$(2).spef)
	@mkdir -p $(foreach level,$(handoff_block_$(3)) $(3),$(handoff_flat_$(3))/$(level)) && rm -f $$@ $$@.failed
	@$(foreach level,$(handoff_block_$(3)) $(3),ln -sf ../../$(level)/$(level)_$(2).spef $(handoff_flat_$(3))/$(level)/$(call cell_corner,$(2)).spef &&) true
	@echo "flat timing $(1) $(2)$(if $(DESIGN_$(3)), of $(3))"
	@SIDE=flat MODE=$(1) CORNER=$(2) TOP_NETLIST=$(HANDOFF)/$(3)/$(3).v TOP_PARASITICS=$(handoff_flat_$(3))/$(3) \
	  PARTITION_NETLIST=$(HANDOFF)/$(handoff_block_$(3))/$(handoff_block_$(3)).v PARTITION_PARASITICS=$(handoff_flat_$(3))/$(handoff_block_$(3)) \
	  SDC=$(HANDOFF)/$(3)/$(3)_$(1).sdc $(HANDOFF_STA) scripts/views_vs_flat.tcl > $$@.new 2>&1 && mv $$@.new $$@ \
	  || { mv $$@.new $$@.failed; echo "FAIL flat timing $(1) $(2) (log $$@.failed)"; }
endef

# the comparison of one top: target, top level, report
define views_vs_flat_rule
$(1): $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(handoff_flat_$(2))/views_$(mode)_$(corner).log) \
		$(foreach corner,$(FLAT_CORNERS),$(handoff_flat_$(2))/flat_$(mode)_$(corner).log))
	@python3 scripts/views_vs_flat.py --logs $(handoff_flat_$(2)) --modes $(HANDOFF_MODES) --corners $(CORNERS) --flat-corners $(FLAT_CORNERS) \
	  --tolerance $(VIEWS_TOLERANCE_NS) --one-sided "$(VIEWS_ONE_SIDED)" --run $(HANDOFF_RUN) --report $(3) \
	  --layouts $(foreach level,$(handoff_block_$(2)) $(2),$(HANDOFF_LAYOUT_$(level))/final.def)
endef

# The later tops' runs and reports stand beside the 1.0 top's.
handoff_flat_tse_top = $(HANDOFF)/flat
handoff_flat_tse_top_pixel_mask = $(HANDOFF)/flat_tse_top_pixel_mask
handoff_flat_tse_top_spares = $(HANDOFF)/flat_tse_top_spares
handoff_flat_tse_top_stall_flag = $(HANDOFF)/flat_tse_top_stall_flag
handoff_flat_tse_top_175 = $(HANDOFF)/flat_tse_top_175
handoff_flat_tse_top_feat_stage = $(HANDOFF)/flat_tse_top_feat_stage
handoff_flat_tse_top_175_feat_stage = $(HANDOFF)/flat_tse_top_175_feat_stage
handoff_flat_tse_top_fill = $(HANDOFF)/flat_tse_top_fill
handoff_flat_tse_top_175_fill = $(HANDOFF)/flat_tse_top_175_fill
$(foreach top,$(HANDOFF_TOPS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call views_run,$(mode),$(corner),$(top))))))
$(foreach top,$(HANDOFF_TOPS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner),$(top))))))
$(eval $(call views_vs_flat_rule,views-vs-flat,tse_top,$(HANDOFF)/views_vs_flat.txt))
$(eval $(call views_vs_flat_rule,views-vs-flat-tse_top_pixel_mask,tse_top_pixel_mask,$(HANDOFF)/views_vs_flat_tse_top_pixel_mask.txt))
$(eval $(call views_vs_flat_rule,views-vs-flat-tse_top_spares,tse_top_spares,$(HANDOFF)/views_vs_flat_tse_top_spares.txt))
$(eval $(call views_vs_flat_rule,views-vs-flat-tse_top_stall_flag,tse_top_stall_flag,$(HANDOFF)/views_vs_flat_tse_top_stall_flag.txt))
$(eval $(call views_vs_flat_rule,views-vs-flat-tse_top_175,tse_top_175,$(HANDOFF)/views_vs_flat_tse_top_175.txt))
$(eval $(call views_vs_flat_rule,views-vs-flat-tse_top_feat_stage,tse_top_feat_stage,$(HANDOFF)/views_vs_flat_tse_top_feat_stage.txt))
$(eval $(call views_vs_flat_rule,views-vs-flat-tse_top_175_feat_stage,tse_top_175_feat_stage,$(HANDOFF)/views_vs_flat_tse_top_175_feat_stage.txt))
$(eval $(call views_vs_flat_rule,views-vs-flat-tse_top_fill,tse_top_fill,$(HANDOFF)/views_vs_flat_tse_top_fill.txt))
$(eval $(call views_vs_flat_rule,views-vs-flat-tse_top_175_fill,tse_top_175_fill,$(HANDOFF)/views_vs_flat_tse_top_175_fill.txt))
