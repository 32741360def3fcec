# Trial of the 175 MHz speed grade: the routed 1.3 levels (the 1.2
# partition and the 1.3 top) timed at 5.714 ns with their sign-off
# netlists and parasitics, at the slow corner for setup and the fast
# corner for hold, and the failing endpoints classed.
TRIAL_DIR = build/trial
TRIAL_LEVELS = tse_stripe_spares tse_top_stall_flag
TRIAL_TOP_tse_stripe_spares = tse_stripe
TRIAL_TOP_tse_top_stall_flag = tse_top
TRIAL_SDC_tse_stripe_spares = constraints/tse_stripe_175_func.sdc
TRIAL_SDC_tse_top_stall_flag = constraints/tse_top_175_func.sdc
trial_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
trial_sram_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C)
trial_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(call trial_corner,$(2)).lib \
	$(if $(filter tse_stripe_spares,$(1)),$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(call trial_sram_corner,$(2)).lib,\
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(call trial_sram_corner,$(2)).lib build/tse_stripe_spares/views/tse_stripe_$(2).lib)

.PHONY: trial
trial: $(foreach level,$(TRIAL_LEVELS),$(foreach corner,slow fast,$(TRIAL_DIR)/$(level)_$(corner).log))
	python3 scripts/trial_classes.py $(foreach level,$(TRIAL_LEVELS),$(TRIAL_DIR)/$(level)_slow.csv)

define trial_rule
$(TRIAL_DIR)/$(1)_$(2).log: build/signoff/$(1)/report.json scripts/trial_timing.tcl $(TRIAL_SDC_$(1)) constraints/$(TRIAL_TOP_$(1))_175.sdc
	mkdir -p $(TRIAL_DIR)
	TOP=$(TRIAL_TOP_$(1)) NETLIST=build/signoff/$(1)/layout/final.v \
	  SPEF=build/signoff/$(1)/parasitics/$(call trial_corner,$(2)).spef SDC=$(TRIAL_SDC_$(1)) \
	  LIBS="$(call trial_libs,$(1),$(2))" TABLE=$(TRIAL_DIR)/$(1)_$(2).csv TITLE="trial $(1) func $(2) 5.714" \
	  $(call pnr_session,scripts/trial_timing.tcl) > $$@.new 2>&1 || (tail -5 $$@.new; exit 1)
	grep -E '^trial|^sram' $$@.new
	mv $$@.new $$@
endef
$(foreach level,$(TRIAL_LEVELS),$(foreach corner,slow fast,$(eval $(call trial_rule,$(level),$(corner)))))
