# Release 1.4: the project's own checks on the 175 MHz levels, against the
# grade's RTL, each into folders of its own
SPEED_CHECKS ?= build/checks-175
SPEED_GATE_BUILD ?= build/gate-175

# final netlists, layouts, hold logs and spare plans of both levels, which
# use none of their spares
SPARE_NETLIST_tse_stripe_175_spares ?= $(call results,tse_stripe_175_spares)/6_final.v
SPARE_NETLIST_tse_top_175_spares ?= $(call results,tse_top_175_spares)/6_final.v
SPARE_DEF_tse_stripe_175_spares ?= build/tse_stripe_175_spares/final.def
SPARE_DEF_tse_top_175_spares ?= build/tse_top_175_spares/final.def
SPARE_GDS_tse_top_175_spares ?= build/tse_top_175_spares/final.gds
SPARE_LEFS_tse_stripe_175_spares ?= $(CHECK_LEFS_tse_stripe)
SPARE_LEFS_tse_top_175_spares ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SPEED_VIEWS)/tse_stripe.lef
SPARE_HOLD_LOGS_tse_stripe_175_spares ?= $(addprefix build/tse_stripe_175/,cts.log grt.log route.log finish.log) \
	build/tse_stripe_175_spares/eco.log
SPARE_HOLD_LOGS_tse_top_175_spares ?= $(addprefix build/tse_top_175/,cts.log grt.log route.log finish.log) \
	build/tse_top_175_spares/eco.log
SPARE_PLAN_tse_stripe_175_spares ?= build/tse_stripe_175_spares/spares.txt
SPARE_PLAN_tse_top_175_spares ?= build/tse_top_175_spares/spares.txt

.PHONY: speed-checks speed-gatesim speed-layout-checks speed-flat-timing speed-ir speed-spare-checks speed-floorplan \
	speed-equivalence $(foreach level,$(SPEED_LEVELS),check-floorplan-$(level)) \
	$(foreach level,$(SPEED_SPARE_LEVELS),equivalence-$(level))

# scan shift, BIST and unknowns after reset on the final netlists
speed-gatesim: $(SPEED_SRC)/.patched
	@$(MAKE) --no-print-directory -k scan-shift bist-netlist reset-unknown \
	  STRIPE_NETLIST=$(SPARE_NETLIST_tse_stripe_175_spares) TOP_NETLIST=$(SPARE_NETLIST_tse_top_175_spares) \
	  GATE_BUILD=$(SPEED_GATE_BUILD) GATE_RTL="$(call rtl_files,tse_top_175)"

# hold buffers and TopMetal2 spacing on the final layouts
speed-layout-checks:
	@$(MAKE) --no-print-directory -k hold-buffers tm2-spacing CHECKS=$(SPEED_CHECKS) \
	  FINAL_DEF_tse_stripe=$(SPARE_DEF_tse_stripe_175_spares) FINAL_DEF_tse_top=$(SPARE_DEF_tse_top_175_spares) \
	  FINAL_GDS_tse_top=$(SPARE_GDS_tse_top_175_spares) CHECK_LEFS_tse_top="$(SPARE_LEFS_tse_top_175_spares)" \
	  HOLD_LOGS_tse_stripe="$(SPARE_HOLD_LOGS_tse_stripe_175_spares)" HOLD_LOGS_tse_top="$(SPARE_HOLD_LOGS_tse_top_175_spares)"

# flat timing at 5.714 ns, with the top's budgets resolved on the views
# that its sign-off reads
speed-flat-timing:
	@$(MAKE) --no-print-directory flat-timing CHECKS=$(SPEED_CHECKS) \
	  FINAL_DEF_tse_stripe=$(SPARE_DEF_tse_stripe_175_spares) FINAL_DEF_tse_top=$(SPARE_DEF_tse_top_175_spares) \
	  CHECK_LEFS_tse_top="$(SPARE_LEFS_tse_top_175_spares)" FLAT_PARTITION_VIEWS=$(SPEED_VIEWS) \
	  FLAT_CONSTRAINTS=constraints/tse_top_175

# fails until both levels' sign-off runs have written their reports
speed-ir:
	@$(MAKE) --no-print-directory ir-between-levels CHECKS=$(SPEED_CHECKS) FINAL_DEF_tse_top=$(SPARE_DEF_tse_top_175_spares) \
	  CHECK_LEFS_tse_top="$(SPARE_LEFS_tse_top_175_spares)" \
	  IR_PARTITION_REPORT=build/signoff/tse_stripe_175/report.json IR_TOP_REPORT=build/signoff/tse_top_175/report.json

speed-spare-checks:
	@$(MAKE) --no-print-directory -k spare-check spare-coverage SPARE_CHECKS=$(SPEED_CHECKS) \
	  SPARE_CHECK_LEVELS="$(SPEED_SPARE_LEVELS)"

# Floorplan and scan targets on each placed level, held to its own flow
# settings and to those of its design. The top was placed on the
# partition's views without spares, so it is read with them. The placed
# DEF is never a prerequisite, since the flow's rules would rebuild it.
FLOORPLAN_LEFS_tse_stripe_175 = $(LEFS_tse_stripe)
FLOORPLAN_LEFS_tse_top_175 = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(filter %.lef,$(call partition_views,tse_top_175))
define speed_floorplan_rule
check-floorplan-$(1):
	@mkdir -p $(SPEED_CHECKS)
	@[ -s build/$(1)/placed.def ] || { echo "FAIL check_floorplan $(1): build/$(1)/placed.def is missing"; exit 1; }
	@LEVEL=$(1) DESIGN=$(call design_of,$(1)) DEF=build/$(1)/placed.def LEFS="$(FLOORPLAN_LEFS_$(1))" \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(SPEED_CHECKS)/floorplan_$(1).log 2>&1; status=$$$$?; \
	grep -E '^(FAIL|chain |utilization|Metal5|check_floorplan)' $(SPEED_CHECKS)/floorplan_$(1).log; \
	if [ $$$$status -ne 0 ] || ! grep -q '^check_floorplan $(1): pass' $(SPEED_CHECKS)/floorplan_$(1).log; then \
	  grep -q '^check_floorplan $(1): [0-9]* findings' $(SPEED_CHECKS)/floorplan_$(1).log || \
	    { tail -20 $(SPEED_CHECKS)/floorplan_$(1).log; echo "FAIL check_floorplan $(1): no verdict, exit $$$$status"; }; \
	  exit 1; \
	fi
endef
$(foreach level,$(SPEED_LEVELS),$(eval $(call speed_floorplan_rule,$(level))))
speed-floorplan:
	@failed=0; for level in $(SPEED_LEVELS); do \
	  $(MAKE) --no-print-directory check-floorplan-$$level || failed=1; \
	done; exit $$failed

# Equivalence of each final netlist with the grade's RTL, through the
# synthesis netlist of its start level, which the spare stage's rule
# copies. That netlist was made with the grade's constraints.
EQUIVALENCE_STAGE_tse_stripe_175_spares = 6_final
EQUIVALENCE_STAGE_tse_top_175_spares = 6_final
EQUIVALENCE_SDC_tse_stripe_175_spares = constraints/tse_stripe_175.sdc
EQUIVALENCE_SDC_tse_top_175_spares = constraints/tse_top_175.sdc
EQUIVALENCE_GOLDEN_X_tse_stripe_175_spares = $(EQUIVALENCE_GOLDEN_X_tse_stripe_spares)
EQUIVALENCE_GOLDEN_X_tse_top_175_spares = $(EQUIVALENCE_GOLDEN_X_tse_top_spares)
$(foreach level,$(SPEED_SPARE_LEVELS),$(eval $(call equivalence_rules,$(level))))
speed-equivalence:
	@$(MAKE) --no-print-directory -k $(foreach level,$(SPEED_SPARE_LEVELS),equivalence-$(level))

# Every check runs even after an earlier miss. The IR check between the
# levels comes last, as it waits for both sign-off runs.
SPEED_CHECK_STEPS = speed-gatesim speed-layout-checks speed-flat-timing speed-spare-checks speed-floorplan \
	speed-equivalence speed-pins speed-ir speed-bist-test
speed-checks:
	@failed=0; for step in $(SPEED_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed=1; \
	done; \
	[ $$failed = 0 ] && echo "PASS speed checks" || echo "FAIL speed checks"; exit $$failed
