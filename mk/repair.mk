# Release 1.7: the repairs of the ring, the configuration bus and the
# dispatcher at both grades' tops, and REVISION 0x0004. The 1.7 sources are
# each grade's 1.5 sources with the patches of eco/repair on top.
REPAIR = tse_top_repair
REPAIR175 = tse_top_175_repair
REPAIR_LEVELS = $(REPAIR) $(REPAIR175)
REPAIR_PATCHES = $(wildcard $(addprefix eco/repair/,rtl.patch model.patch tb.patch cases.patch))
REPAIR_BASE_PATCHES_$(REPAIR) = $(FEAT_BASE_PATCHES_$(FEAT)) $(FEAT_PATCHES)
REPAIR_BASE_PATCHES_$(REPAIR175) = $(FEAT_BASE_PATCHES_$(FEAT175)) $(FEAT_PATCHES)
REPAIR_PERIOD_$(REPAIR) = 6.4
REPAIR_PERIOD_$(REPAIR175) = 5.714
DESIGN_$(REPAIR) = tse_top
DESIGN_$(REPAIR175) = tse_top

.PHONY: repair-src $(foreach level,$(REPAIR_LEVELS),src-$(level))

define repair_src_rule
$$(eval $$(call stamp_rule,$(1),src,$$(eco_sources) $$(REPAIR_BASE_PATCHES_$(1)) $$(REPAIR_PATCHES)))
build/$(1)/src/.patched: build/$(1)/stamps/src
	rm -rf build/$(1)/src
	mkdir -p build/$(1)/src/tests
	cp -r rtl tb model build/$(1)/src/
	cp -r tests/cases build/$(1)/src/tests/
	for patch in $$(REPAIR_BASE_PATCHES_$(1)) $$(REPAIR_PATCHES); do patch -p1 -s -d build/$(1)/src < $$$$patch || exit 1; done
	touch $$@
src-$(1): build/$(1)/src/.patched
endef
$(foreach level,$(REPAIR_LEVELS),$(eval $(call repair_src_rule,$(level))))
repair-src: $(foreach level,$(REPAIR_LEVELS),src-$(level))
$(foreach level,$(REPAIR_LEVELS),$(eval $$(call rtl_files,$(level)) build/$(level)/src/tb/tse_top_tb.sv: build/$(level)/src/.patched ;))

# Each grade's top is laid out anew from its repaired RTL in three levels:
# the flow of the grade's earlier top (LEVEL_base), the spare clusters of
# release 1.2 on its routed database (LEVEL_spares), then the TopMetal1
# straps widened and the fill of release 1.6 (the configuration's level).
# The partitions are the 1.6 partitions of the grade, unchanged.
REPAIR_BASES = $(addsuffix _base,$(REPAIR_LEVELS))
REPAIR_SPARE_LEVELS = $(addsuffix _spares,$(REPAIR_LEVELS))
REPAIR_PARTITION_$(REPAIR) = $(FILL_STRIPE)
REPAIR_PARTITION_$(REPAIR175) = $(FILL_STRIPE175)
# the flow's views: those of the grade's partition without spares
REPAIR_FLOW_VIEWS_$(REPAIR) = tse_stripe
REPAIR_FLOW_VIEWS_$(REPAIR175) = tse_stripe_175
REPAIR_SDC_$(REPAIR) = tse_top
REPAIR_SDC_$(REPAIR175) = tse_top_175
REPAIR_FLOW_BASE_$(REPAIR) = tse_top
REPAIR_FLOW_BASE_$(REPAIR175) = tse_top_175 tse_top

define repair_level_names
DESIGN_$(1)_base = tse_top
DESIGN_$(1)_spares = tse_top
DESIGN_FILE_$(1)_base = $(1)
DESIGN_FILE_$(1)_spares = $(1)
SDC_$(1)_base = $(REPAIR_SDC_$(1))
FLOW_BASE_$(1)_base = $(REPAIR_FLOW_BASE_$(1))
FLOW_BASE_$(1)_spares = $(1)_base $(REPAIR_FLOW_BASE_$(1))
PARTITION_$(1)_base = $(REPAIR_PARTITION_$(1))
PARTITION_VIEWS_$(1)_base = $(REPAIR_FLOW_VIEWS_$(1))
PARTITION_$(1)_spares = $(REPAIR_PARTITION_$(1))
PARTITION_VIEWS_$(1)_spares = $(REPAIR_FLOW_VIEWS_$(1))
SPARE_START_$(1)_spares = $(1)_base
SPARE_FLOW_$(1)_spares = $(1)_base
ROUTE_OPEN_LEFS_$(1)_spares = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/$(REPAIR_FLOW_VIEWS_$(1))/views/tse_stripe.lef
FILL_START_$(1) = $(1)_spares
FILL_PARTITION_$(1) = $(REPAIR_PARTITION_$(1))
FILL_OPTIONS_$(1) = $(FILL_TOP_OPTIONS)
FILL_LEFS_$(1) = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(FILL_VIEWS_$(REPAIR_PARTITION_$(1)))/tse_stripe.lef
ROUTE_OPEN_LEFS_$(1) = $$(FILL_LEFS_$(1))
endef
$(foreach level,$(REPAIR_LEVELS),$(eval $(call repair_level_names,$(level))))

.PHONY: repair-layout $(foreach stage,$(STAGES),$(foreach level,$(REPAIR_BASES),$(stage)-$(level))) \
	$(foreach level,$(REPAIR_SPARE_LEVELS),spares-$(level))

# the flow's stages of each grade's base level, as for the 1.0 levels
$(foreach level,$(REPAIR_BASES),$(eval synth-$(level): build/$(level)/synth.v))
$(foreach level,$(REPAIR_BASES),$(eval floorplan-$(level): build/$(level)/floorplan.def))
$(foreach level,$(REPAIR_BASES),$(eval place-$(level): build/$(level)/placed.def))
$(foreach level,$(REPAIR_BASES),$(eval cts-$(level): build/$(level)/cts_timing.rpt))
$(foreach level,$(REPAIR_BASES),$(eval grt-$(level): build/$(level)/grt_timing.rpt))
$(foreach level,$(REPAIR_BASES),$(eval route-$(level): build/$(level)/final.gds))
$(foreach level,$(REPAIR_BASES),$(foreach stage,synth floorplan place cts grt route,\
	$(eval $(call stamp_rule,$(level),$(stage),$(call $(stage)_inputs,$(level))))))
$(foreach level,$(REPAIR_BASES),$(eval $(call synth_rule,$(level))))
$(foreach level,$(REPAIR_BASES),$(eval $(call floorplan_rule,$(level))))
$(foreach level,$(REPAIR_BASES),$(eval $(call cts_rule,$(level))))
$(foreach level,$(REPAIR_BASES),$(eval $(call grt_rule,$(level))))
$(foreach level,$(REPAIR_BASES),$(eval $(call route_rule,$(level))))

# the spare stage of each grade
$(foreach level,$(REPAIR_SPARE_LEVELS),$(eval $(call stamp_rule,$(level),spares,$(call spare_inputs,$(level)))))
$(foreach level,$(REPAIR_SPARE_LEVELS),$(eval $(call spares_rule,$(level))))
$(foreach level,$(REPAIR_SPARE_LEVELS),$(eval spares-$(level): build/$(level)/final.gds))

# the straps and fill of release 1.6, on the top with its spares
$(foreach level,$(REPAIR_LEVELS),$(eval $(call fill_stage_rule,$(level))))

repair-layout: $(foreach level,$(REPAIR_LEVELS),build/$(level)/final.gds)

# the partition views of each grade's 1.6 partition, which the straps
# stage and sign-off read
repair-layout: $(call fill_partition_views,$(REPAIR)) $(call fill_partition_views,$(REPAIR175))

# Equivalence of each final netlist with the grade's 1.7 RTL, through the
# synthesis netlist of the flow of its base level
REPAIR_EQUIVALENCE_SDC_$(REPAIR) = constraints/tse_top.sdc
REPAIR_EQUIVALENCE_SDC_$(REPAIR175) = constraints/tse_top_175.sdc
define repair_equivalence_names
EQUIVALENCE_STAGE_$(1) = 6_final
EQUIVALENCE_SDC_$(1) = $(REPAIR_EQUIVALENCE_SDC_$(1))
EQUIVALENCE_GOLDEN_X_$(1) = $(EQUIVALENCE_GOLDEN_X_tse_top_spares)
build/$(1)/synth.v: build/$(1)_base/synth.v
	mkdir -p $$(@D) && cp $$< $$@
endef
$(foreach level,$(REPAIR_LEVELS),$(eval $(call repair_equivalence_names,$(level))))
$(foreach level,$(REPAIR_LEVELS),$(eval $(call equivalence_rules,$(level))))
.PHONY: repair-equivalence
repair-equivalence:
	@$(MAKE) --no-print-directory -k $(foreach level,$(REPAIR_LEVELS),equivalence-$(level))

# the final netlists, layouts, hold logs and spare plans that the project's
# checks read; the tops use none of their spares
define repair_check_names
SPARE_NETLIST_$(1) ?= $(call results,$(1))/6_final.v
SPARE_DEF_$(1) ?= build/$(1)/final.def
SPARE_GDS_$(1) ?= build/$(1)/final.gds
SPARE_LEFS_$(1) ?= $(FILL_LEFS_$(1))
SPARE_HOLD_LOGS_$(1) ?= $(addprefix build/$(1)_base/,cts.log grt.log route.log finish.log) build/$(1)_spares/eco.log
SPARE_PLAN_$(1) ?= build/$(1)_spares/spares.txt
REPAIR_CHECKS_$(1) = build/checks-$(subst tse_top_,,$(1))
REPAIR_GATE_$(1) = build/gate-$(subst tse_top_,,$(1))
endef
$(foreach level,$(REPAIR_LEVELS),$(eval $(call repair_check_names,$(level))))
REPAIR_IR ?= ir-between-levels
REPAIR_FLAT_$(REPAIR) = constraints/tse_top
REPAIR_FLAT_$(REPAIR175) = constraints/tse_top_175

# The project's checks on each 1.7 top and its partition: scan shift, the
# BIST and unknowns after reset on the final netlists, hold buffers,
# TopMetal2 spacing, IR between the levels (which reads both levels'
# sign-off reports; REPAIR_IR= leaves it out), flat timing, and the spare
# checks
define repair_checks_rule
.PHONY: checks-$(1)
checks-$(1): build/$(1)/src/.patched
	@failed=0; \
	$$(MAKE) --no-print-directory -k scan-shift bist-netlist reset-unknown STRIPE_NETLIST=$$(SPARE_NETLIST_$(REPAIR_PARTITION_$(1))) \
	  TOP_NETLIST=$$(SPARE_NETLIST_$(1)) GATE_BUILD=$(REPAIR_GATE_$(1)) GATE_RTL="$$(call rtl_files,$(1))" || failed=1; \
	$$(MAKE) --no-print-directory -k hold-buffers tm2-spacing $$(REPAIR_IR) CHECKS=$(REPAIR_CHECKS_$(1)) \
	  FINAL_DEF_tse_stripe=$$(SPARE_DEF_$(REPAIR_PARTITION_$(1))) FINAL_DEF_tse_top=$$(SPARE_DEF_$(1)) \
	  FINAL_GDS_tse_top=$$(SPARE_GDS_$(1)) CHECK_LEFS_tse_top="$$(SPARE_LEFS_$(1))" \
	  HOLD_LOGS_tse_stripe="$$(SPARE_HOLD_LOGS_$(REPAIR_PARTITION_$(1)))" HOLD_LOGS_tse_top="$$(SPARE_HOLD_LOGS_$(1))" \
	  IR_PARTITION_REPORT=build/signoff/$(REPAIR_PARTITION_$(1))/report.json IR_TOP_REPORT=build/signoff/$(1)/report.json \
	  || failed=1; \
	$$(MAKE) --no-print-directory flat-timing CHECKS=$(REPAIR_CHECKS_$(1)) FINAL_DEF_tse_stripe=$$(SPARE_DEF_$(REPAIR_PARTITION_$(1))) \
	  FINAL_DEF_tse_top=$$(SPARE_DEF_$(1)) CHECK_LEFS_tse_top="$$(SPARE_LEFS_$(1))" \
	  FLAT_PARTITION_VIEWS=$(FILL_VIEWS_$(REPAIR_PARTITION_$(1))) FLAT_CONSTRAINTS=$(REPAIR_FLAT_$(1)) || failed=1; \
	$$(MAKE) --no-print-directory -k spare-check spare-coverage SPARE_CHECKS=$(REPAIR_CHECKS_$(1)) SPARE_CHECK_LEVELS=$(1) || failed=1; \
	[ $$$$failed = 0 ] && echo "PASS checks $(1)" || echo "FAIL checks $(1)"; exit $$$$failed
endef
$(foreach level,$(REPAIR_LEVELS),$(eval $(call repair_checks_rule,$(level))))
.PHONY: repair-checks
repair-checks:
	@failed=0; for level in $(REPAIR_LEVELS); do $(MAKE) --no-print-directory checks-$$level || failed=1; done; exit $$failed

# Floorplan and scan targets on each grade's placed base level, held to
# its own flow settings, read with the partition views that it was placed
# on. The placed DEF is never a prerequisite, since the flow's rules would
# rebuild it.
define repair_floorplan_rule
FLOORPLAN_LEFS_$(1)_base = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/$(REPAIR_FLOW_VIEWS_$(1))/views/tse_stripe.lef
.PHONY: check-floorplan-$(1)_base
check-floorplan-$(1)_base:
	@mkdir -p $(REPAIR_CHECKS_$(1))
	@[ -s build/$(1)_base/placed.def ] || { echo "FAIL check_floorplan $(1)_base: build/$(1)_base/placed.def is missing"; exit 1; }
	@LEVEL=$(1)_base DESIGN=tse_top DEF=build/$(1)_base/placed.def LEFS="$$(FLOORPLAN_LEFS_$(1)_base)" \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(REPAIR_CHECKS_$(1))/floorplan.log 2>&1; status=$$$$?; \
	grep -E '^(FAIL|chain |utilization|Metal5|check_floorplan)' $(REPAIR_CHECKS_$(1))/floorplan.log; \
	if [ $$$$status -ne 0 ] || ! grep -q '^check_floorplan $(1)_base: pass' $(REPAIR_CHECKS_$(1))/floorplan.log; then \
	  grep -q '^check_floorplan $(1)_base: [0-9]* findings' $(REPAIR_CHECKS_$(1))/floorplan.log || \
	    { tail -20 $(REPAIR_CHECKS_$(1))/floorplan.log; echo "FAIL check_floorplan $(1)_base: no verdict, exit $$$$status"; }; \
	  exit 1; \
	fi
endef
$(foreach level,$(REPAIR_LEVELS),$(eval $(call repair_floorplan_rule,$(level))))
.PHONY: repair-floorplan
repair-floorplan:
	@failed=0; for level in $(REPAIR_BASES); do $(MAKE) --no-print-directory check-floorplan-$$level || failed=1; done; exit $$failed

# Hand-off of release 1.7: the partitions of both grades as in 1.6, and the
# two new tops, each with the views of its grade's 1.6 partition
REPAIR_HANDOFF_PARTITIONS = $(FILL_PARTITIONS)
define repair_handoff_names
HANDOFF_LAYOUT_$(1) ?= build/$(1)
HANDOFF_SIGNOFF_$(1) ?= build/signoff/$(1)
handoff_block_$(1) = $(REPAIR_PARTITION_$(1))
handoff_lefs_$(1) = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(HANDOFF)/$(REPAIR_PARTITION_$(1))/$(REPAIR_PARTITION_$(1)).lef
handoff_libs_$(1) = $$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$$(call corner_suffix,$$(2)).lib \
	$(HANDOFF)/$(REPAIR_PARTITION_$(1))/$(REPAIR_PARTITION_$(1))_$$(1)_$$(2).lib
HANDOFF_MAPS_$(1) = repair
handoff_flat_$(1) = $(HANDOFF)/flat_$(1)
endef
$(foreach level,$(REPAIR_LEVELS),$(eval $(call repair_handoff_names,$(level))))
HANDOFF_CONSTRAINTS_$(REPAIR175) = tse_top_175
HANDOFF_SPARE_LEVELS += $(REPAIR_LEVELS)
HANDOFF_TOPS += $(REPAIR_LEVELS)
$(foreach level,$(REPAIR_LEVELS),$(eval $(call handoff_rule,$(level))))
$(foreach level,$(REPAIR_LEVELS),$(eval $(call handoff_top_gds_rule,$(level))))
$(foreach top,$(REPAIR_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call views_run,$(mode),$(corner),$(top))))))
$(foreach top,$(REPAIR_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner),$(top))))))
$(foreach top,$(REPAIR_LEVELS),$(eval $(call views_vs_flat_rule,views-vs-flat-$(top),$(top),$(HANDOFF)/views_vs_flat_$(top).txt)))
.PHONY: $(foreach level,$(REPAIR_LEVELS),handoff-layout-$(level) handoff-$(level) views-vs-flat-$(level))
$(foreach level,$(REPAIR_LEVELS),$(eval handoff-layout-$(level): $$(call handoff_layout_targets,$(level))))
$(foreach level,$(REPAIR_LEVELS),$(eval handoff-$(level): handoff-layout-$(level) $$(call handoff_signoff_products,$(level))))

REPAIR_HANDOFF_LEVELS = $(REPAIR_HANDOFF_PARTITIONS) $(REPAIR_LEVELS)
.PHONY: handoff-views handoff repair-views-vs-flat
handoff-views: $(foreach level,$(REPAIR_HANDOFF_LEVELS),$(call handoff_views,$(level)))
repair-views-vs-flat: $(foreach level,$(REPAIR_LEVELS),views-vs-flat-$(level))
handoff: handoff-views $(foreach level,$(REPAIR_HANDOFF_LEVELS),$(call handoff_products,$(level))) repair-views-vs-flat

# pictures of both new tops, whole and with the spare clusters highlighted
$(foreach level,$(REPAIR_LEVELS),$(eval LEFS_$(level) = $$(FILL_LEFS_$(level)))$(eval PICTURE_WIDTH_$(level) = 1200))
.PHONY: repair-pictures
repair-pictures: $(foreach level,$(REPAIR_LEVELS),runs/$(level)_layout.png runs/$(level)_clusters.png)
