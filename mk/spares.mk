# Release 1.2: spare-cell clusters at both levels, each an ECO on a routed
# database, the 1.0 partition's and the 1.1 top's. The start levels' builds
# stay as they are; the top's clusters go on after the partition's, on its
# 1.2 views.
SPARE_START_tse_stripe_spares = tse_stripe
SPARE_START_tse_top_spares = tse_top_pixel_mask
SPARE_VIEWS = build/tse_stripe_spares/views
spare_stripe_views = $(SPARE_VIEWS)/tse_stripe.lef $(foreach corner,$(CORNERS),$(SPARE_VIEWS)/tse_stripe_$(corner).lib)

# SPARE_FLOW_LEVEL names the level whose settings and constraints the stage
# takes, when they are not those of the level's design; a top's stage also
# takes the partition that its flow placed (PARTITION_LEVEL)
spare_flow = $(or $(SPARE_FLOW_$(1)),$(call design_of,$(1)))
PARTITION_tse_top_spares = tse_stripe_spares
spare_inputs = $(call results,$(SPARE_START_$(1)))/6_final.odb $(call results,$(SPARE_START_$(1)))/6_final.sdc \
	flow/common/spares.tcl flow/$(1)/config.mk $(call settings,$(call spare_flow,$(1))) $(call level_sdc,$(call spare_flow,$(1))) \
	tools/routed_repair.tcl flow/common/final_extraction.tcl flow/common/report_stage.tcl flow/common/clock_report.tcl \
	flow/common/write_def.tcl $(if $(PARTITION_$(1)),build/$(PARTITION_$(1))/final.gds $(call partition_views,$(1))) \
	$(if $(ROUTE_OPEN_LEFS_$(1)),scripts/route_extract.tcl scripts/spef_opens.py scripts/def_path_order.py)
$(foreach level,$(SPARE_LEVELS),$(eval $(call stamp_rule,$(level),spares,$(call spare_inputs,$(level)))))

.PHONY: spares spares-layout $(addprefix spares-,$(SPARE_LEVELS))
spares: $(foreach level,$(SPARE_LEVELS),spares-$(level))
spares-layout: $(foreach level,$(SPARE_LEVELS),$(call results,$(level))/6_1_fill.odb)
spares-tse_stripe_spares: build/tse_stripe_spares/final.gds $(spare_stripe_views) build/tse_stripe/synth.v
spares-tse_top_spares: build/tse_top_spares/final.gds $(ECO_DIR)/synth.v

# the stage on the start's routed database, then the flow's final report,
# extraction and GDS, as for the levels; the start netlist is the level's
# synthesis netlist
# A level with ROUTE_OPEN_LEFS_LEVEL (the LEFs that its DEF needs) has its
# final DEF extracted as sign-off extracts it. Where a net's pins are left
# off its driver there (scripts/spef_opens.py), although the database's
# wires reach them, that net's paths are put in an order that the reader
# joins (scripts/def_path_order.py, the shapes unchanged), and the DEF is
# extracted again; the stage fails if a net is still open. A DEF with no
# such net is left as written.
route_open_extract = LEFS="$(ROUTE_OPEN_LEFS_$(1))" DEF=build/$(1)/final.def SPEF=build/$(1)/opens.spef \
	$(CHECK_OPENROAD) scripts/route_extract.tcl > build/$(1)/opens_extract.log 2>&1 \
	|| { tail -20 build/$(1)/opens_extract.log; echo "FAIL route opens $(1): no extraction"; exit 1; }
define route_opens
	@$(call route_open_extract,$(1)); \
	python3 scripts/spef_opens.py build/$(1)/opens.spef --out build/$(1)/opens.txt > build/$(1)/opens.log; \
	status=$$$$?; cat build/$(1)/opens.log; \
	if [ $$$$status -eq 1 ] && [ -s build/$(1)/opens.txt ]; then \
	  python3 scripts/def_path_order.py --def build/$(1)/final.def --nets build/$(1)/opens.txt --out build/$(1)/final.def.new \
	    | tee build/$(1)/def_path_order.log && mv build/$(1)/final.def.new build/$(1)/final.def || exit 1; \
	  $(call route_open_extract,$(1)); \
	  python3 scripts/spef_opens.py build/$(1)/opens.spef --out build/$(1)/opens.txt | tee -a build/$(1)/opens.log \
	    || { echo "FAIL route opens $(1): open after the paths' order"; exit 1; }; \
	elif [ $$$$status -ne 0 ]; then \
	  echo "FAIL route opens $(1)"; exit 1; \
	fi
	rm -f build/$(1)/opens.spef
endef

define spares_rule
$(call results,$(1))/6_1_fill.odb: build/$(1)/stamps/spares
	rm -rf $(call results,$(1)) build/$(1)/final.*
	mkdir -p $(call results,$(1))
	cp $(call results,$(SPARE_START_$(1)))/6_final.odb $(call results,$(1))/spares_start.odb
	cp $(call results,$(SPARE_START_$(1)))/6_final.sdc $(call results,$(1))/spares_start.sdc
	$(call orfs,$(1)) run RUN_SCRIPT=flow/common/spares.tcl > build/$(1)/eco.log 2>&1 || (tail -30 build/$(1)/eco.log; exit 1)
	cat build/$(1)/spares.txt
	grep -E 'DRT-0199' build/$(1)/eco.log > build/$(1)/route.log
	grep -E 'GRT-(0752|9010|1276|1279)' build/$(1)/eco.log > build/$(1)/global_route.log || true
	cp $(call results,$(1))/spares_start.sdc $(call results,$(1))/6_1_fill.sdc

build/$(1)/final.gds build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.sdc \
		$(call results,$(1))/6_final.odb $(call results,$(1))/6_final.sdc &: $(call results,$(1))/6_1_fill.odb
	rm -f $(call results,$(1))/6_final.* build/$(1)/final.*
	cp $(call results,$(1))/6_1_fill.sdc $(call results,$(1))/6_final.sdc
	$(call orfs,$(1)) do-6_report do-gds > build/$(1)/finish.log 2>&1 || (tail -20 build/$(1)/finish.log; exit 1)
	ODB=$(call results,$(1))/6_final.odb DEF=build/$(1)/final.def $(call pnr_session,flow/common/write_def.tcl) > /dev/null
$(if $(ROUTE_OPEN_LEFS_$(1)),$(call route_opens,$(1)))
	cp $(call results,$(1))/6_final.v build/$(1)/final.v
	cp $(call results,$(1))/6_final.spef build/$(1)/final.spef
	cp $(call results,$(1))/6_final.sdc build/$(1)/final.sdc
	$(call report_stage,$(1),6_final,$(call results,$(1))/6_final.spef,build/$(1)/final_timing.rpt)
	$(call clock_report,$(1),6_final,$(call results,$(1))/6_final.spef,build/$(1)/final_clock.rpt)
	head -6 build/$(1)/final_timing.rpt
	cp $(call results,$(1))/6_final.gds build/$(1)/final.gds

# the start's synthesis netlist, which the equivalence proof of the level
# starts from
build/$(1)/synth.v: build/$(SPARE_START_$(1))/synth.v
	mkdir -p $$(@D) && cp $$< $$@
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spares_rule,$(level))))

# the 1.2 partition's views for the 1.2 top
$(eval $(call views_rule,tse_stripe_spares,$(SPARE_VIEWS)))

# equivalence of each 1.2 netlist with its level's RTL, as for the levels
$(foreach level,$(SPARE_LEVELS),$(eval $(call equivalence_rules,$(level))))
