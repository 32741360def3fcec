# targets that sign-off leaves to the project, on the final layouts
CHECKS = build/checks
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
CHECK_STA ?= sta -no_splash -exit
CHECK_OPENROAD_PYTHON ?= openroad -python -no_splash -exit
CHECK_PYTHON ?= $(PYTHON_EXE)

FINAL_DEF_tse_stripe ?= build/tse_stripe/final.def
FINAL_DEF_tse_top ?= build/tse_top/final.def
FINAL_GDS_tse_top ?= build/tse_top/final.gds
CHECK_LEFS_tse_stripe ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_SRAM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
CHECK_LEFS_tse_top ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/tse_stripe/views/tse_stripe.lef

# Shows a check's verdict from its log: log, name, lines to show. It passes
# only on exit 0 with a PASS line; a crash or a missing verdict fails.
define check_verdict
status=$$?; grep -E '^(PASS|FAIL)|$(3)' $(1); \
if [ $$status -ne 0 ] || ! grep -q '^PASS' $(1); then \
  grep -q '^FAIL' $(1) || { tail -20 $(1); echo "FAIL $(2): no verdict, exit $$status (log $(1))"; }; exit 1; \
fi
endef

.PHONY: layout-checks hold-buffers tm2-spacing flat-timing ir-between-levels

layout-checks: hold-buffers tm2-spacing flat-timing ir-between-levels

# hold buffers under 2% of each level's standard-cell area; the flow's logs
# confirm how its repair names them, and a metal-only change's connection
# table, where the level has one, names the spares it uses
HOLD_USED_tse_stripe ?=
HOLD_USED_tse_top ?=
HOLD_LOGS_tse_stripe ?= $(wildcard $(addprefix build/tse_stripe/,cts.log grt.log route.log finish.log))
HOLD_LOGS_tse_top ?= $(wildcard $(addprefix build/tse_top/,cts.log grt.log route.log finish.log))
hold-buffers:
	@mkdir -p $(CHECKS)
	@failed=0; for level in tse_stripe tse_top; do \
	  case $$level in \
	    tse_stripe) def="$(FINAL_DEF_tse_stripe)"; lefs="$(CHECK_LEFS_tse_stripe)"; logs="$(HOLD_LOGS_tse_stripe)"; \
	      used="$(HOLD_USED_tse_stripe)";; \
	    tse_top) def="$(FINAL_DEF_tse_top)"; lefs="$(CHECK_LEFS_tse_top)"; logs="$(HOLD_LOGS_tse_top)"; used="$(HOLD_USED_tse_top)";; \
	  esac; \
	  ( LEVEL=$$level DEF=$$def LEFS="$$lefs" LOGS="$$logs" USED="$$used" $(CHECK_OPENROAD) scripts/hold_buffers.tcl > $(CHECKS)/hold_buffers_$$level.log 2>&1; \
	    $(call check_verdict,$(CHECKS)/hold_buffers_$$level.log,hold buffers $$level,^hold buffers|^flow logs|^spare cells|^  ) ) || failed=1; \
	done; exit $$failed

# TopMetal2 spacing (the kit's TM2.bR) on the top's GDS, or on its DEF
TM2_LAYOUT ?= $(FINAL_GDS_tse_top)
tm2-spacing:
	@mkdir -p $(CHECKS)
	@$(CHECK_PYTHON) scripts/tm2_spacing.py $(TM2_LAYOUT) $(addprefix --lef ,$(CHECK_LEFS_tse_top)) \
	  --map $(CHECK_PLATFORM)/sg13g2.map --report $(CHECKS)/tm2_spacing.txt > $(CHECKS)/tm2_spacing.log 2>&1; \
	$(call check_verdict,$(CHECKS)/tm2_spacing.log,tm2 spacing,^TopMetal2|^  )

# Flat timing of both levels in both modes at both corners. Netlists and
# parasitics come from each level's final DEF, extracted as sign-off
# extracts them, with each corner's capacitance factor from the level's
# flow settings. FLAT_VIEWS_LEVEL may name a folder of the same form
# (layout/final.v, parasitics/CORNER.spef), such as the sign-off run's own.
FLAT_VIEWS_tse_stripe ?= $(CHECKS)/tse_stripe
FLAT_VIEWS_tse_top ?= $(CHECKS)/tse_top
FLAT_RUNS = func:slow func:fast shift:slow shift:fast

# The top's port budgets are resolved first on the top alone, with every
# partition as its timing view of the corner, as the top's sign-off reads
# it; flat timing then reads them resolved.
FLAT_PARTITION_VIEWS ?= build/tse_stripe/views
# the top's constraints of a mode are FLAT_CONSTRAINTS_MODE.sdc
FLAT_CONSTRAINTS ?= constraints/tse_top

# The final DEF is never a prerequisite here: the flow's own rules would
# rebuild the layout. A level's parasitics are extracted again when the
# sha256 of its DEF, LEFs, extraction script or capacitance factors changes,
# or when its netlist or a corner's SPEF is missing.
FLAT_SPEFS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
flat-timing:
	@for level in tse_stripe tse_top; do \
	  case $$level in \
	    tse_stripe) def="$(FINAL_DEF_tse_stripe)"; lefs="$(CHECK_LEFS_tse_stripe)"; views="$(FLAT_VIEWS_tse_stripe)"; \
	      factors="$(call corner_capacitance,tse_stripe)";; \
	    tse_top) def="$(FINAL_DEF_tse_top)"; lefs="$(CHECK_LEFS_tse_top)"; views="$(FLAT_VIEWS_tse_top)"; \
	      factors="$(call corner_capacitance,tse_top)";; \
	  esac; \
	  case $$views in $(CHECKS)/*) ;; *) continue;; esac; \
	  [ -s $$def ] || { echo "FAIL flat timing: $$def is missing"; exit 1; }; \
	  [ -n "$$factors" ] || { echo "FAIL flat timing: no CORNER_CAPACITANCE for $$level"; exit 1; }; \
	  stamp=$$views/parasitics/inputs.sha256; mkdir -p $$views/parasitics; \
	  { sha256sum $$def $$lefs scripts/level_parasitics.tcl && echo "CORNER_CAPACITANCE $$factors"; } > $$stamp.new || exit 1; \
	  current=1; cmp -s $$stamp.new $$stamp || current=0; \
	  for file in layout/final.v $(addprefix parasitics/,$(addsuffix .spef,$(FLAT_SPEFS))); do [ -s $$views/$$file ] || current=0; done; \
	  if [ $$current = 0 ]; then \
	    rm -f $$stamp $(foreach spef,$(FLAT_SPEFS),$$views/parasitics/$(spef).spef); \
	    DEF=$$def LEFS="$$lefs" OUT=$$views CORNER_CAPACITANCE="$$factors" \
	      $(CHECK_OPENROAD) scripts/level_parasitics.tcl > $$views/parasitics.log 2>&1 && \
	      $(foreach spef,$(FLAT_SPEFS),[ -s $$views/parasitics/$(spef).spef ] &&) mv $$stamp.new $$stamp || \
	      { tail -20 $$views/parasitics.log; echo "FAIL flat timing: no parasitics of $$level"; exit 1; }; \
	  fi; \
	  rm -f $$stamp.new; \
	done
	@mkdir -p $(CHECKS)/flat
	@rm -f $(CHECKS)/flat/*.status $(CHECKS)/flat/*.sdc
	@for run in $(FLAT_RUNS); do \
	  log=$(CHECKS)/flat/$${run%:*}_$${run#*:}; \
	  ( export MODE=$${run%:*} CORNER=$${run#*:} \
	      TOP_NETLIST=$(FLAT_VIEWS_tse_top)/layout/final.v TOP_PARASITICS=$(FLAT_VIEWS_tse_top)/parasitics \
	      PARTITION_NETLIST=$(FLAT_VIEWS_tse_stripe)/layout/final.v PARTITION_PARASITICS=$(FLAT_VIEWS_tse_stripe)/parasitics \
	      PARTITION_VIEWS=$(FLAT_PARTITION_VIEWS) TOP_SDC=$(FLAT_CONSTRAINTS)_$${run%:*}.sdc BUDGETS=$$log.sdc SDC=$$log.sdc; \
	    if $(CHECK_STA) scripts/flat_budgets.tcl > $$log.budgets.log 2>&1 && grep -q '^PASS' $$log.budgets.log; then \
	      $(CHECK_STA) scripts/flat_timing.tcl > $$log.log 2>&1; \
	    else cp $$log.budgets.log $$log.log; false; fi; echo $$? > $$log.status ) & \
	done; wait
	@failed=0; for run in $(FLAT_RUNS); do \
	  log=$(CHECKS)/flat/$${run%:*}_$${run#*:}; \
	  ( (exit $$(cat $$log.status)); $(call check_verdict,$$log.log,flat timing $${run%:*} $${run#*:},^flat timing) ) || failed=1; \
	done; exit $$failed

# IR drop along the partitions' TopMetal1 pins between the top's vias, which
# neither level's own analysis sees, added to the drops that each level's
# sign-off run measured; IR_POWER_MW overrides the partition's power
IR_PARTITION_REPORT ?= build/signoff/tse_stripe/report.json
IR_TOP_REPORT ?= build/signoff/tse_top/report.json
ir-between-levels:
	@mkdir -p $(CHECKS)
	@$(CHECK_OPENROAD_PYTHON) scripts/ir_between_levels.py --def $(FINAL_DEF_tse_top) \
	  $(addprefix --lef ,$(CHECK_LEFS_tse_top)) --partition-report $(IR_PARTITION_REPORT) --top-report $(IR_TOP_REPORT) \
	  $(if $(IR_POWER_MW),--power-mw $(IR_POWER_MW)) > $(CHECKS)/ir_between_levels.log 2>&1; \
	$(call check_verdict,$(CHECKS)/ir_between_levels.log,ir between levels,^(VDD|VSS|partition|drop|top)[ :])

# Maps of each level's static IR drop from a sign-off run, one a rail, as
# IR_MAPS/LEVEL_RAIL_LABEL.png with the table LEVEL_LABEL.txt. A "before"
# run saves its colour scales in IR_SCALE_FILE, and every other label draws
# on those, so that the two maps of a pair compare; IR_SCALE=own gives a run
# its own range instead. The layout is the one that the run itself wrote,
# where it is there, and otherwise the level's final DEF. The release 1.1
# top, the release 1.2 levels and the release 1.3 top draw on the 1.0
# levels' scales, as in
# make ir-maps IR_LEVELS=tse_top_pixel_mask IR_LABEL=eco IR_RUN=NAME
IR_RUN ?=
IR_RUN_tse_stripe ?= $(IR_RUN)
IR_RUN_tse_top ?= $(IR_RUN)
IR_RUN_tse_top_pixel_mask ?= $(IR_RUN)
IR_RUN_tse_stripe_spares ?= $(IR_RUN)
IR_RUN_tse_top_spares ?= $(IR_RUN)
IR_RUN_tse_top_stall_flag ?= $(IR_RUN)
IR_LABEL ?= before
IR_LEVELS ?= tse_stripe tse_top
IR_RAILS ?= VDD VSS
IR_MAPS ?= runs/ir
IR_SCALE_FILE ?= $(IR_MAPS)/scale.json
IR_SCALE ?= $(if $(filter before,$(IR_LABEL)),save,saved)
IR_DIR_tse_stripe ?= build/signoff/tse_stripe/ir
IR_DIR_tse_top ?= build/signoff/tse_top/ir
IR_DIR_tse_top_pixel_mask ?= build/signoff/tse_top_pixel_mask/ir
IR_DIR_tse_stripe_spares ?= build/signoff/tse_stripe_spares/ir
IR_DIR_tse_top_spares ?= build/signoff/tse_top_spares/ir
IR_DIR_tse_top_stall_flag ?= build/signoff/tse_top_stall_flag/ir
IR_DEF_tse_stripe ?= $(firstword $(wildcard $(IR_DIR_tse_stripe:%/ir=%/layout/final.def)) $(FINAL_DEF_tse_stripe))
IR_DEF_tse_top ?= $(firstword $(wildcard $(IR_DIR_tse_top:%/ir=%/layout/final.def)) $(FINAL_DEF_tse_top))
IR_DEF_tse_top_pixel_mask ?= $(firstword $(wildcard $(IR_DIR_tse_top_pixel_mask:%/ir=%/layout/final.def)) \
	build/tse_top_pixel_mask/final.def)
IR_DEF_tse_stripe_spares ?= $(firstword $(wildcard $(IR_DIR_tse_stripe_spares:%/ir=%/layout/final.def)) \
	build/tse_stripe_spares/final.def)
IR_DEF_tse_top_spares ?= $(firstword $(wildcard $(IR_DIR_tse_top_spares:%/ir=%/layout/final.def)) \
	build/tse_top_spares/final.def)
IR_DEF_tse_top_stall_flag ?= $(firstword $(wildcard $(IR_DIR_tse_top_stall_flag:%/ir=%/layout/final.def)) \
	build/tse_top_stall_flag/final.def)
IR_LEFS_tse_stripe ?= $(CHECK_LEFS_tse_stripe)
IR_LEFS_tse_top ?= $(CHECK_LEFS_tse_top)
IR_LEFS_tse_top_pixel_mask ?= $(CHECK_LEFS_tse_top)
IR_LEFS_tse_stripe_spares ?= $(CHECK_LEFS_tse_stripe)
IR_LEFS_tse_top_spares ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/tse_stripe_spares/views/tse_stripe.lef
IR_LEFS_tse_top_stall_flag ?= $(IR_LEFS_tse_top_spares)
IR_SCALE_LEVEL_tse_top_pixel_mask ?= tse_top
IR_SCALE_LEVEL_tse_stripe_spares ?= tse_stripe
IR_SCALE_LEVEL_tse_top_spares ?= tse_top
IR_SCALE_LEVEL_tse_top_stall_flag ?= tse_top
# the 175 MHz levels, on the 1.0 levels' scales
IR_RUN_tse_stripe_175 ?= $(IR_RUN)
IR_RUN_tse_top_175 ?= $(IR_RUN)
IR_DIR_tse_stripe_175 ?= build/signoff/tse_stripe_175/ir
IR_DIR_tse_top_175 ?= build/signoff/tse_top_175/ir
IR_DEF_tse_stripe_175 ?= $(firstword $(wildcard $(IR_DIR_tse_stripe_175:%/ir=%/layout/final.def)) \
	build/tse_stripe_175_spares/final.def)
IR_DEF_tse_top_175 ?= $(firstword $(wildcard $(IR_DIR_tse_top_175:%/ir=%/layout/final.def)) \
	build/tse_top_175_spares/final.def)
IR_LEFS_tse_stripe_175 ?= $(CHECK_LEFS_tse_stripe)
IR_LEFS_tse_top_175 ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/tse_stripe_175_spares/views/tse_stripe.lef
IR_SCALE_LEVEL_tse_stripe_175 ?= tse_stripe
IR_SCALE_LEVEL_tse_top_175 ?= tse_top
# the release 1.5 tops, on the 1.0 top's scale
IR_RUN_tse_top_feat_stage ?= $(IR_RUN)
IR_RUN_tse_top_175_feat_stage ?= $(IR_RUN)
IR_DIR_tse_top_feat_stage ?= build/signoff/tse_top_feat_stage/ir
IR_DIR_tse_top_175_feat_stage ?= build/signoff/tse_top_175_feat_stage/ir
IR_DEF_tse_top_feat_stage ?= $(firstword $(wildcard $(IR_DIR_tse_top_feat_stage:%/ir=%/layout/final.def)) \
	build/tse_top_feat_stage/final.def)
IR_DEF_tse_top_175_feat_stage ?= $(firstword $(wildcard $(IR_DIR_tse_top_175_feat_stage:%/ir=%/layout/final.def)) \
	build/tse_top_175_feat_stage/final.def)
IR_LEFS_tse_top_feat_stage ?= $(IR_LEFS_tse_top_spares)
IR_LEFS_tse_top_175_feat_stage ?= $(IR_LEFS_tse_top_175)
IR_SCALE_LEVEL_tse_top_feat_stage ?= tse_top
IR_SCALE_LEVEL_tse_top_175_feat_stage ?= tse_top
# the release 1.6 levels, on the 1.0 levels' scales
FILL_IR_LEVELS = tse_stripe_fill tse_stripe_175_fill tse_top_fill tse_top_175_fill
$(foreach level,$(FILL_IR_LEVELS),$(eval IR_RUN_$(level) ?= $$(IR_RUN))$(eval IR_DIR_$(level) ?= build/signoff/$(level)/ir) \
	$(eval IR_DEF_$(level) ?= $$(firstword $$(wildcard build/signoff/$(level)/layout/final.def) build/$(level)/final.def)))
IR_LEFS_tse_stripe_fill ?= $(CHECK_LEFS_tse_stripe)
IR_LEFS_tse_stripe_175_fill ?= $(CHECK_LEFS_tse_stripe)
IR_LEFS_tse_top_fill ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/tse_stripe_fill/views/tse_stripe.lef
IR_LEFS_tse_top_175_fill ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/tse_stripe_175_fill/views/tse_stripe.lef
IR_SCALE_LEVEL_tse_stripe_fill ?= tse_stripe
IR_SCALE_LEVEL_tse_stripe_175_fill ?= tse_stripe
IR_SCALE_LEVEL_tse_top_fill ?= tse_top
IR_SCALE_LEVEL_tse_top_175_fill ?= tse_top
# the release 1.7 tops, on the 1.0 top's scale
REPAIR_IR_LEVELS = tse_top_repair tse_top_175_repair
$(foreach level,$(REPAIR_IR_LEVELS),$(eval IR_RUN_$(level) ?= $$(IR_RUN))$(eval IR_DIR_$(level) ?= build/signoff/$(level)/ir) \
	$(eval IR_DEF_$(level) ?= $$(firstword $$(wildcard build/signoff/$(level)/layout/final.def) build/$(level)/final.def)))
IR_LEFS_tse_top_repair ?= $(IR_LEFS_tse_top_fill)
IR_LEFS_tse_top_175_repair ?= $(IR_LEFS_tse_top_175_fill)
IR_SCALE_LEVEL_tse_top_repair ?= tse_top
IR_SCALE_LEVEL_tse_top_175_repair ?= tse_top
ir_scale_option = $(if $(filter save,$(IR_SCALE)),--save-scale $(IR_SCALE_FILE),$(if $(filter saved,$(IR_SCALE)),--scale-file $(IR_SCALE_FILE) \
	$${scale_level:+--scale-level $$scale_level}))
ir_map_inputs = def="$(IR_DEF_$(1))"; lefs="$(addprefix --lef ,$(IR_LEFS_$(1)))"; run="$(IR_RUN_$(1))"; \
	scale_level="$(IR_SCALE_LEVEL_$(1))"; voltages="$(foreach rail,$(IR_RAILS),$(IR_DIR_$(1))/$(rail).voltage.csv)"
.PHONY: ir-maps
ir-maps:
	@case "$(IR_SCALE)" in save|saved|own) ;; *) echo "FAIL ir maps: IR_SCALE is save, saved or own"; exit 1;; esac
	@for level in $(IR_LEVELS); do \
	  case $$level in \
	    tse_stripe) $(call ir_map_inputs,tse_stripe);; \
	    tse_top) $(call ir_map_inputs,tse_top);; \
	    tse_top_pixel_mask) $(call ir_map_inputs,tse_top_pixel_mask);; \
	    tse_stripe_spares) $(call ir_map_inputs,tse_stripe_spares);; \
	    tse_top_spares) $(call ir_map_inputs,tse_top_spares);; \
	    tse_top_stall_flag) $(call ir_map_inputs,tse_top_stall_flag);; \
	    tse_stripe_175) $(call ir_map_inputs,tse_stripe_175);; \
	    tse_top_175) $(call ir_map_inputs,tse_top_175);; \
	    tse_top_feat_stage) $(call ir_map_inputs,tse_top_feat_stage);; \
	    tse_top_175_feat_stage) $(call ir_map_inputs,tse_top_175_feat_stage);; \
	    tse_stripe_fill) $(call ir_map_inputs,tse_stripe_fill);; \
	    tse_stripe_175_fill) $(call ir_map_inputs,tse_stripe_175_fill);; \
	    tse_top_fill) $(call ir_map_inputs,tse_top_fill);; \
	    tse_top_175_fill) $(call ir_map_inputs,tse_top_175_fill);; \
	    tse_top_repair) $(call ir_map_inputs,tse_top_repair);; \
	    tse_top_175_repair) $(call ir_map_inputs,tse_top_175_repair);; \
	    *) echo "FAIL ir maps: no level $$level"; exit 1;; \
	  esac; \
	  [ -n "$$run" ] || { echo "FAIL ir maps: name the sign-off run of $$level, as IR_RUN=NAME or IR_RUN_$$level=NAME"; exit 1; }; \
	  $(CHECK_PYTHON) scripts/ir_map.py --level $$level --def $$def $$lefs --run "$$run" --label "$(IR_LABEL)" \
	    --out $(IR_MAPS) $(ir_scale_option) $$voltages || exit 1; \
	done
