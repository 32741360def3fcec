# Release 1.6: every TopMetal1 supply strap widened from 2 to 3 um in metal
# alone on the routed databases of both grades, and metal fill in each
# level's GDS. The partitions go first, since each top takes its grade's
# widened partition views and filled partition GDS.
FILL_STRIPE = tse_stripe_fill
FILL_STRIPE175 = tse_stripe_175_fill
FILL_TOP = tse_top_fill
FILL_TOP175 = tse_top_175_fill
FILL_PARTITIONS = $(FILL_STRIPE) $(FILL_STRIPE175)
FILL_TOPS = $(FILL_TOP) $(FILL_TOP175)
FILL_LEVELS = $(FILL_PARTITIONS) $(FILL_TOPS)

FILL_START_$(FILL_STRIPE) = tse_stripe_spares
FILL_START_$(FILL_STRIPE175) = tse_stripe_175_spares
FILL_START_$(FILL_TOP) = tse_top_feat_stage
FILL_START_$(FILL_TOP175) = tse_top_175_feat_stage
FILL_PARTITION_$(FILL_TOP) = $(FILL_STRIPE)
FILL_PARTITION_$(FILL_TOP175) = $(FILL_STRIPE175)
VIEW_SDC_$(FILL_STRIPE175) = constraints/tse_stripe_175.sdc
FILL_VIEWS_$(FILL_STRIPE) = build/$(FILL_STRIPE)/views
FILL_VIEWS_$(FILL_STRIPE175) = build/$(FILL_STRIPE175)/views
fill_partition_views = $(addprefix $(FILL_VIEWS_$(FILL_PARTITION_$(1)))/,tse_stripe.lef $(foreach corner,$(CORNERS),tse_stripe_$(corner).lib))
fill_start_results = $(call results,$(FILL_START_$(1)))

# the LEFs that each level's DEF needs; a top's start is read from its
# routed DEF against the widened partition's LEF
FILL_LEFS_$(FILL_STRIPE) = $(CHECK_LEFS_tse_stripe)
FILL_LEFS_$(FILL_STRIPE175) = $(CHECK_LEFS_tse_stripe)
FILL_LEFS_$(FILL_TOP) = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(FILL_VIEWS_$(FILL_STRIPE))/tse_stripe.lef
FILL_LEFS_$(FILL_TOP175) = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(FILL_VIEWS_$(FILL_STRIPE175))/tse_stripe.lef
$(foreach level,$(FILL_LEVELS),$(eval ROUTE_OPEN_LEFS_$(level) = $(FILL_LEFS_$(level))))

# Fill: the partition fills its die up to TopMetal1 around its SRAMs; the
# top fills the spine, channels and margins up to TopMetal1 around the
# filled partitions, and TopMetal2 over the whole die. Each level also
# fills Activ where no cell stands, since the cells' own Activ covers 32%
# of the top, under the 35% of AFil.g.
FILL_THREADS = 4
FILL_PARTITION_OPTIONS = --layers Metal1-TopMetal1 --keep-out-cell 'RM_IHPSG13_*:Metal1-Metal4' --outline 0 0 1025.28 1784.16 \
	--threads $(FILL_THREADS)
FILL_TOP_OPTIONS = --layers Metal1-TopMetal2 --keep-out-cell tse_stripe:Metal1-TopMetal1 --keep-out-cell 'RM_IHPSG13_*:Metal1-Metal4' \
	--outline 0 0 4211.12 2105.56 --threads $(FILL_THREADS)
FILL_OPTIONS_$(FILL_STRIPE) = $(FILL_PARTITION_OPTIONS)
FILL_OPTIONS_$(FILL_STRIPE175) = $(FILL_PARTITION_OPTIONS)
FILL_OPTIONS_$(FILL_TOP) = $(FILL_TOP_OPTIONS)
FILL_OPTIONS_$(FILL_TOP175) = $(FILL_TOP_OPTIONS)

.PHONY: fill-stage $(foreach level,$(FILL_LEVELS),layout-$(level) straps-$(level))

# The stage on each start's routed database: its TopMetal1 supply wires and
# pins widened about their centres, no other shape touched. A top's start
# is its routed DEF read against the widened partition LEF, so that the
# top is built against the views that it ships with.
straps_inputs = flow/common/widen_straps.tcl flow/$(1)/config.mk $(call settings,$(FILL_START_$(1))) \
	$(if $(FILL_PARTITION_$(1)),build/$(FILL_START_$(1))/final.def flow/common/def_start.tcl $(call fill_partition_views,$(1)),\
	  $(call fill_start_results,$(1))/6_final.odb) \
	$(call fill_start_results,$(1))/6_final.sdc
define fill_stage_rule
$$(eval $$(call stamp_rule,$(1),straps,$$(call straps_inputs,$(1))))
straps-$(1): $(call results,$(1))/6_1_fill.odb
layout-$(1): build/$(1)/final.gds

$(call results,$(1))/6_1_fill.odb: build/$(1)/stamps/straps
	rm -rf $(call results,$(1)) build/$(1)/final.* build/$(1)/unfilled.gds
	mkdir -p $(call results,$(1))
	$(if $(FILL_PARTITION_$(1)),LEFS="$(FILL_LEFS_$(1))" DEF=build/$(FILL_START_$(1))/final.def ODB=$(call results,$(1))/straps_start.odb \
	  $$(call pnr_session,flow/common/def_start.tcl) > build/$(1)/start.log 2>&1 || (tail -20 build/$(1)/start.log; exit 1),\
	  cp $(call fill_start_results,$(1))/6_final.odb $(call results,$(1))/straps_start.odb)
	cp $(call fill_start_results,$(1))/6_final.sdc $(call results,$(1))/straps_start.sdc
	$$(call orfs,$(1)) NUM_CORES=$(FILL_THREADS) run RUN_SCRIPT=flow/common/widen_straps.tcl > build/$(1)/straps.log 2>&1 \
	  || (tail -30 build/$(1)/straps.log; exit 1)
	cat build/$(1)/straps.txt
	cp $(call results,$(1))/straps_start.sdc $(call results,$(1))/6_1_fill.sdc

# the flow's final report, extraction and GDS, as for the other levels;
# a top's GDS takes in its filled partition. The final database and its
# parasitics are targets too, since the partition's views and equivalence
# read them (under make -j the views started before them in the release
# run of commit 153b7cb).
build/$(1)/unfilled.gds build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.sdc \
		$(call results,$(1))/6_final.odb $(call results,$(1))/6_final.spef &: $(call results,$(1))/6_1_fill.odb \
		$(if $(FILL_PARTITION_$(1)),build/$(FILL_PARTITION_$(1))/final.gds)
	rm -f $(call results,$(1))/6_final.* build/$(1)/final.* build/$(1)/unfilled.gds
	cp $(call results,$(1))/6_1_fill.sdc $(call results,$(1))/6_final.sdc
	$$(call orfs,$(1)) NUM_CORES=$(FILL_THREADS) do-6_report > build/$(1)/finish.log 2>&1 || (tail -20 build/$(1)/finish.log; exit 1)
	$$(call orfs,$(1)) NUM_CORES=$(FILL_THREADS) do-gds >> build/$(1)/finish.log 2>&1 || (tail -20 build/$(1)/finish.log; exit 1)
	ODB=$(call results,$(1))/6_final.odb DEF=build/$(1)/final.def $$(call pnr_session,flow/common/write_def.tcl) > /dev/null
$(call route_opens,$(1))
	cp $(call results,$(1))/6_final.v build/$(1)/final.v
	cp $(call results,$(1))/6_final.spef build/$(1)/final.spef
	cp $(call results,$(1))/6_final.sdc build/$(1)/final.sdc
	$$(call report_stage,$(1),6_final,$(call results,$(1))/6_final.spef,build/$(1)/final_timing.rpt)
	$$(call clock_report,$(1),6_final,$(call results,$(1))/6_final.spef,build/$(1)/final_clock.rpt)
	head -6 build/$(1)/final_timing.rpt
	cp $(call results,$(1))/6_final.gds build/$(1)/unfilled.gds

# The hand-off GDS: the streamed layout with the level's metal fill, then
# its Activ fill in the room that no cell takes
$$(eval $$(call stamp_rule,$(1),fill,build/$(1)/unfilled.gds scripts/metal_fill.py scripts/activ_fill.py mk/fill_stage.mk))
build/$(1)/final.gds: build/$(1)/stamps/fill
	rm -f $$@
	$(PYTHON_EXE) scripts/metal_fill.py --gds build/$(1)/unfilled.gds --top $(call design_of,$(1)) --out build/$(1)/metal_fill.gds \
	  $$(FILL_OPTIONS_$(1)) > build/$(1)/fill.log 2>&1 || (tail -20 build/$(1)/fill.log; exit 1)
	tail -n 12 build/$(1)/fill.log
	$(PYTHON_EXE) scripts/activ_fill.py --gds build/$(1)/metal_fill.gds --top $(call design_of,$(1)) --out build/$(1)/activ_fill.gds \
	  > build/$(1)/activ_fill.log 2>&1 || (tail -20 build/$(1)/activ_fill.log; exit 1)
	cat build/$(1)/activ_fill.log
	rm build/$(1)/metal_fill.gds
	mv build/$(1)/activ_fill.gds $$@
endef
$(foreach level,$(FILL_LEVELS),$(eval $(call fill_stage_rule,$(level))))

# the widened partitions' views for the tops, each corner in a session
# of its own
$(foreach level,$(FILL_PARTITIONS),$(eval $(call views_rule,$(level),$(FILL_VIEWS_$(level)))))

fill-stage: $(foreach level,$(FILL_LEVELS),layout-$(level)) $(call fill_partition_views,$(FILL_TOP)) $(call fill_partition_views,$(FILL_TOP175))
# the partitions alone, with the views that the tops take
.PHONY: fill-partitions
fill-partitions: $(foreach level,$(FILL_PARTITIONS),layout-$(level)) $(call fill_partition_views,$(FILL_TOP)) \
	$(call fill_partition_views,$(FILL_TOP175))

# equivalence of each 1.6 netlist with its start's RTL, as for the starts:
# the partitions against the grade's partition RTL, the tops against the
# grade's 1.5 RTL with the used spares kept (the design descriptions are
# named in the Makefile)
FILL_SYNTH_$(FILL_STRIPE) = build/tse_stripe/synth.v
FILL_SYNTH_$(FILL_STRIPE175) = build/tse_stripe_175/synth.v
FILL_SYNTH_$(FILL_TOP) = build/$(FEAT)/synth.v
FILL_SYNTH_$(FILL_TOP175) = build/$(FEAT175)/synth.v
EQUIVALENCE_SDC_$(FILL_STRIPE175) = constraints/tse_stripe_175.sdc
EQUIVALENCE_SDC_$(FILL_TOP) = $(EQUIVALENCE_SDC_$(FEAT))
EQUIVALENCE_SDC_$(FILL_TOP175) = $(EQUIVALENCE_SDC_$(FEAT175))
EQUIVALENCE_GOLDEN_X_$(FILL_TOP) = $(EQUIVALENCE_GOLDEN_X_$(FEAT))
EQUIVALENCE_GOLDEN_X_$(FILL_TOP175) = $(EQUIVALENCE_GOLDEN_X_$(FEAT175))
SPARE_USED_$(FILL_TOP) = $(FEAT_USED_$(FEAT))
SPARE_USED_$(FILL_TOP175) = $(FEAT_USED_$(FEAT175))
$(foreach level,$(FILL_LEVELS),$(eval EQUIVALENCE_STAGE_$(level) = 6_final))
define fill_synth_rule
build/$(1)/synth.v: $(FILL_SYNTH_$(1))
	mkdir -p $$(@D) && cp $$< $$@
endef
$(foreach level,$(FILL_LEVELS),$(eval $(call fill_synth_rule,$(level))))
$(foreach level,$(FILL_LEVELS),$(eval $(call equivalence_rules,$(level))))
equivalence-$(FILL_TOP): $(FEAT_USED_$(FEAT))
.PHONY: fill-equivalence
fill-equivalence:
	@$(MAKE) --no-print-directory -k $(foreach level,$(FILL_LEVELS),equivalence-$(level))

# the project's checks on each 1.6 top and its partition, as on the 1.5
# tops, with the masks changed against the 1.5 GDS, where the Activ fill
# is reported and every other base-layer change fails
SPARE_NETLIST_$(FILL_STRIPE) ?= $(call results,$(FILL_STRIPE))/6_final.v
SPARE_NETLIST_$(FILL_STRIPE175) ?= $(call results,$(FILL_STRIPE175))/6_final.v
SPARE_NETLIST_$(FILL_TOP) ?= $(call results,$(FILL_TOP))/6_final.v
SPARE_NETLIST_$(FILL_TOP175) ?= $(call results,$(FILL_TOP175))/6_final.v
$(foreach level,$(FILL_LEVELS),$(eval SPARE_DEF_$(level) ?= build/$(level)/final.def))
$(foreach level,$(FILL_LEVELS),$(eval SPARE_GDS_$(level) ?= build/$(level)/final.gds))
SPARE_LEFS_$(FILL_TOP) ?= $(FILL_LEFS_$(FILL_TOP))
SPARE_LEFS_$(FILL_TOP175) ?= $(FILL_LEFS_$(FILL_TOP175))
SPARE_HOLD_LOGS_$(FILL_STRIPE) ?= $(SPARE_HOLD_LOGS_tse_stripe_spares)
SPARE_HOLD_LOGS_$(FILL_STRIPE175) ?= $(SPARE_HOLD_LOGS_tse_stripe_175_spares)
SPARE_HOLD_LOGS_$(FILL_TOP) ?= $(SPARE_HOLD_LOGS_$(FEAT))
SPARE_HOLD_LOGS_$(FILL_TOP175) ?= $(SPARE_HOLD_LOGS_$(FEAT175))
FILL_CHECKS_$(FILL_TOP) = build/checks-fill
FILL_CHECKS_$(FILL_TOP175) = build/checks-fill-175
FILL_GATE_$(FILL_TOP) = build/gate-fill
FILL_GATE_$(FILL_TOP175) = build/gate-fill-175
FILL_SOURCES_$(FILL_TOP) = $(FEAT)
FILL_SOURCES_$(FILL_TOP175) = $(FEAT175)
FILL_FLAT_$(FILL_TOP) = $(FEAT_FLAT_$(FEAT))
FILL_FLAT_$(FILL_TOP175) = $(FEAT_FLAT_$(FEAT175))

define fill_checks_rule
.PHONY: checks-$(1)
checks-$(1): build/$(FILL_SOURCES_$(1))/src/.patched $(SPARE_USED_$(1))
	@failed=0; \
	$$(MAKE) --no-print-directory -k scan-shift bist-netlist reset-unknown STRIPE_NETLIST=$$(SPARE_NETLIST_$(FILL_PARTITION_$(1))) \
	  TOP_NETLIST=$$(SPARE_NETLIST_$(1)) TOP_USED=$(SPARE_USED_$(1)) GATE_BUILD=$(FILL_GATE_$(1)) \
	  GATE_RTL="$$(call rtl_files,$(FILL_SOURCES_$(1)))" || failed=1; \
	$$(MAKE) --no-print-directory -k hold-buffers tm2-spacing ir-between-levels CHECKS=$(FILL_CHECKS_$(1)) \
	  FINAL_DEF_tse_stripe=$$(SPARE_DEF_$(FILL_PARTITION_$(1))) FINAL_DEF_tse_top=$$(SPARE_DEF_$(1)) \
	  FINAL_GDS_tse_top=$$(SPARE_GDS_$(1)) CHECK_LEFS_tse_top="$$(SPARE_LEFS_$(1))" \
	  HOLD_LOGS_tse_stripe="$$(SPARE_HOLD_LOGS_$(FILL_PARTITION_$(1)))" HOLD_LOGS_tse_top="$$(SPARE_HOLD_LOGS_$(1))" \
	  HOLD_USED_tse_top=$(SPARE_USED_$(1)) \
	  IR_PARTITION_REPORT=build/signoff/$(FILL_PARTITION_$(1))/report.json IR_TOP_REPORT=build/signoff/$(1)/report.json \
	  || failed=1; \
	$$(MAKE) --no-print-directory flat-timing CHECKS=$(FILL_CHECKS_$(1)) FINAL_DEF_tse_stripe=$$(SPARE_DEF_$(FILL_PARTITION_$(1))) \
	  FINAL_DEF_tse_top=$$(SPARE_DEF_$(1)) CHECK_LEFS_tse_top="$$(SPARE_LEFS_$(1))" \
	  FLAT_PARTITION_VIEWS=$(FILL_VIEWS_$(FILL_PARTITION_$(1))) FLAT_CONSTRAINTS=$(FILL_FLAT_$(1)) || failed=1; \
	$$(MAKE) --no-print-directory mask-changes MASK_BEFORE=build/$(FILL_START_$(1))/final.gds MASK_AFTER=build/$(1)/final.gds \
	  MASK_REPORT=$(FILL_CHECKS_$(1))/mask_changes.txt MASK_FILL_BASE=1/22 || failed=1; \
	[ $$$$failed = 0 ] && echo "PASS checks $(1)" || echo "FAIL checks $(1)"; exit $$$$failed
endef
$(foreach level,$(FILL_TOPS),$(eval $(call fill_checks_rule,$(level))))
