# Release 1.5: the feature output that loads while empty and REVISION
# 0x0003, a metal-only change on the routed top of each speed grade. The
# 1.5 sources are each grade's sources with the patches of eco/feat_stage
# on top: after the 1.1 and 1.3 patches at 156.25 MHz, after the 1.1, 1.3
# and speed patches at 175 MHz.
FEAT = tse_top_feat_stage
FEAT175 = tse_top_175_feat_stage
FEAT_LEVELS = $(FEAT) $(FEAT175)
FEAT_PATCHES = $(wildcard $(addprefix eco/feat_stage/,rtl.patch model.patch tb.patch cases.patch))
FEAT_BASE_PATCHES_$(FEAT) = $(STALL_PATCHES)
FEAT_BASE_PATCHES_$(FEAT175) = $(SPEED_PATCHES)
FEAT_PERIOD_$(FEAT) = 6.4
FEAT_PERIOD_$(FEAT175) = 5.714

.PHONY: feat-src $(foreach level,$(FEAT_LEVELS),src-$(level) bench-$(level))

define feat_src_rule
$$(eval $$(call stamp_rule,$(1),src,$$(eco_sources) $$(FEAT_BASE_PATCHES_$(1)) $$(FEAT_PATCHES)))
build/$(1)/src/.patched: build/$(1)/stamps/src
	rm -rf build/$(1)/src
	mkdir -p build/$(1)/src/tests
	cp -r rtl tb model build/$(1)/src/
	cp -r tests/cases build/$(1)/src/tests/
	for patch in $$(FEAT_BASE_PATCHES_$(1)) $$(FEAT_PATCHES); do patch -p1 -s -d build/$(1)/src < $$$$patch || exit 1; done
	touch $$@
src-$(1): build/$(1)/src/.patched
$$(call rtl_files,$(1)) build/$(1)/src/tb/tse_top_tb.sv: build/$(1)/src/.patched ;
endef
$(foreach level,$(FEAT_LEVELS),$(eval $(call feat_src_rule,$(level))))
feat-src: $(foreach level,$(FEAT_LEVELS),src-$(level))

# The routed start of each grade: the 1.3 top with its 15 used spares, and
# the 1.4 top after its spare stage (design review H4), with the views and
# GDS of the partition that each start was routed against
FEAT_START_$(FEAT) = tse_top_stall_flag
FEAT_START_$(FEAT175) = tse_top_175_spares
FEAT_PARTITION_$(FEAT) = tse_stripe_spares
FEAT_PARTITION_$(FEAT175) = tse_stripe_175_spares
FEAT_GRADE_$(FEAT) = 156.25 MHz
FEAT_GRADE_$(FEAT175) = 175 MHz
FEAT_START_NAME_$(FEAT) = the routed 1.3 top
FEAT_START_NAME_$(FEAT175) = the routed 1.4 top after its spare stage
# spares that the start uses already: the 1.3 table at 156.25 MHz (H1)
FEAT_EARLIER_$(FEAT) = flow/tse_top_stall_flag/connections.csv
FEAT_EARLIER_$(FEAT175) =
# REVISION bit 0 on the top's side of the read OR, and the read of 0x05:
# at 156.25 MHz the 1.1 change's own nets, where bit 0 now carries the 1.3
# flag's read; at 175 MHz the synthesized read OR of bit 0 (the a22oi whose
# other pair takes the partitions' read data) and the two address terms
# of REVISION's bit 1 term (0x05 = frame bits 19:16 0101, 23:20 zero)
FEAT_REVISION_$(FEAT) = --revision-pin eco_mask_value_0/B1 --revision-read eco_net_read_revision
FEAT_REVISION_$(FEAT175) = --revision-pin _17893_/A1 --revision-read _08631_ _08639_
# Where the load sits: by default in the cluster nearest the port buffer.
# At 175 MHz the port buffer's net runs about 1,000 um east to its four
# sinks beside u_feat_merge; with the or2_2 by the port buffer it drove
# that wire itself, and feat_ready to feat_data met by 0.025 ns, while the
# inverter's 150 um wire on feat_valid's register put the feat_valid
# output 0.063 ns short (run feat175-1). So the load sits by the sinks,
# the buffer still drives the long wire, and the inverter sits by the
# register.
FEAT_PLACE_$(FEAT175) = --load-near sinks --inverter-near register
# Each stage runs on four threads of its own, whatever THREADS says, so that
# it repeats exactly and its two grades can run beside another layout
FEAT_THREADS = 4
FEAT_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
feat_start_results = $(call results,$(FEAT_START_$(1)))

# The connection table of each grade, derived from its start's routed
# netlist and DEF. The committed table must equal a fresh derivation.
define feat_table_rule
build/$(1)/connections.csv: scripts/feat_stage_table.py build/$(FEAT_START_$(1))/final.v build/$(FEAT_START_$(1))/final.def $(FEAT_EARLIER_$(1))
	mkdir -p build/$(1)
	python3 scripts/feat_stage_table.py --netlist build/$(FEAT_START_$(1))/final.v --def build/$(FEAT_START_$(1))/final.def \
	  --liberty $(FEAT_LIBERTY) $(if $(FEAT_EARLIER_$(1)),--used $(FEAT_EARLIER_$(1))) $(FEAT_REVISION_$(1)) $(FEAT_PLACE_$(1)) \
	  --grade "$(FEAT_GRADE_$(1))" --start "$(FEAT_START_NAME_$(1))" --out $$@ > build/$(1)/connections.log 2>&1 \
	  || (cat build/$(1)/connections.log; rm -f $$@; exit 1)
table-$(1): build/$(1)/connections.csv
	diff -u flow/$(1)/connections.csv build/$(1)/connections.csv && echo "flow/$(1)/connections.csv is current"
endef
$(foreach level,$(FEAT_LEVELS),$(eval $(call feat_table_rule,$(level))))
.PHONY: $(foreach level,$(FEAT_LEVELS),table-$(level) change-$(level) layout-$(level))

# The stage on each grade's routed start applies the connection table,
# reroutes the touched nets and writes the final database; the flow's last
# steps then report, extract and stream it out as for the other levels.
feat_inputs = scripts/feat_stage_table.py scripts/route_extract.tcl scripts/spef_opens.py scripts/def_path_order.py $(call feat_start_results,$(1))/6_final.odb $(call feat_start_results,$(1))/6_final.sdc \
	flow/common/metal_change.tcl flow/$(1)/connections.csv flow/$(1)/config.mk $(wildcard flow/$(FEAT_START_$(1))/config.mk) \
	$(call settings,$(FEAT_START_$(1))) $(call settings,$(or $(SPARE_FLOW_$(FEAT_START_$(1))),tse_top)) \
	constraints/tse_top.sdc constraints/tse_top_175.sdc flow/common/final_extraction.tcl flow/common/report_stage.tcl \
	flow/common/clock_report.tcl flow/common/write_def.tcl build/$(FEAT_PARTITION_$(1))/final.gds \
	$(addprefix build/$(FEAT_PARTITION_$(1))/views/,tse_stripe.lef $(foreach corner,$(CORNERS),tse_stripe_$(corner).lib))
# The final DEF of each stage is extracted as sign-off extracts it, and a
# net left open there gets its paths in an order that the reader joins, as
# in the spare stages (mk/spares.mk): the router writes the reordered tie
# net of the 175 MHz start (spare_net_02_tie_2) in its own order again,
# and sign-off's parasitics check failed on it (run feat175-2).
ROUTE_OPEN_LEFS_$(FEAT) = $(SPARE_LEFS_tse_top_stall_flag)
ROUTE_OPEN_LEFS_$(FEAT175) = $(ROUTE_OPEN_LEFS_tse_top_175_spares)

define feat_stage_rule
$$(eval $$(call stamp_rule,$(1),change,$$(call feat_inputs,$(1))))
change-$(1): $(call results,$(1))/6_1_fill.odb
layout-$(1): build/$(1)/final.gds

$(call results,$(1))/6_1_fill.odb: build/$(1)/stamps/change build/$(1)/connections.csv
	diff -q flow/$(1)/connections.csv build/$(1)/connections.csv || \
	  { echo "flow/$(1)/connections.csv differs from its derivation from the start (make table-$(1))"; exit 1; }
	rm -rf $(call results,$(1)) build/$(1)/final.*
	mkdir -p $(call results,$(1))
	cp $(call feat_start_results,$(1))/6_final.odb $(call results,$(1))/metal_start.odb
	cp $(call feat_start_results,$(1))/6_final.sdc $(call results,$(1))/metal_start.sdc
	$$(call orfs,$(1)) NUM_CORES=$(FEAT_THREADS) run RUN_SCRIPT=flow/common/metal_change.tcl > build/$(1)/eco.log 2>&1 || (tail -30 build/$(1)/eco.log; exit 1)
	cat build/$(1)/change.txt
	grep -E 'DRT-0199' build/$(1)/eco.log > build/$(1)/route.log
	grep -E 'GRT-(0752|9010|1276|1279)' build/$(1)/eco.log > build/$(1)/global_route.log || true
	cp $(call results,$(1))/metal_start.sdc $(call results,$(1))/6_1_fill.sdc

build/$(1)/final.gds build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.sdc &: $(call results,$(1))/6_1_fill.odb
	rm -f $(call results,$(1))/6_final.* build/$(1)/final.*
	cp $(call results,$(1))/6_1_fill.sdc $(call results,$(1))/6_final.sdc
	$$(call orfs,$(1)) NUM_CORES=$(FEAT_THREADS) do-6_report > build/$(1)/finish.log 2>&1 || (tail -20 build/$(1)/finish.log; exit 1)
	$$(call orfs,$(1)) NUM_CORES=$(FEAT_THREADS) do-gds >> build/$(1)/finish.log 2>&1 || (tail -20 build/$(1)/finish.log; exit 1)
	ODB=$(call results,$(1))/6_final.odb DEF=build/$(1)/final.def $$(call pnr_session,flow/common/write_def.tcl) > /dev/null
$(call route_opens,$(1))
	cp $(call results,$(1))/6_final.v build/$(1)/final.v
	cp $(call results,$(1))/6_final.spef build/$(1)/final.spef
	cp $(call results,$(1))/6_final.sdc build/$(1)/final.sdc
	$$(call report_stage,$(1),6_final,$(call results,$(1))/6_final.spef,build/$(1)/final_timing.rpt)
	$$(call clock_report,$(1),6_final,$(call results,$(1))/6_final.spef,build/$(1)/final_clock.rpt)
	head -6 build/$(1)/final_timing.rpt
	cp $(call results,$(1))/6_final.gds build/$(1)/final.gds

# the grade's 1.5 RTL, synthesized: the files that equivalence compares
# with the routed 1.5 netlist
build/$(1)/synth.v: build/$(1)/src/.patched constraints/$(if $(filter $(FEAT175),$(1)),tse_top_175,tse_top).sdc tools/synth.tcl tools/tools.mk
	$$(call synthesize,tse_top,build/$(1),constraints/$(if $(filter $(FEAT175),$(1)),tse_top_175,tse_top).sdc,$$(call rtl_files,$(1))) \
	  > build/$(1)/synth.log 2>&1 || (tail -20 build/$(1)/synth.log; exit 1)
	cat build/$(1)/synth_counts.txt
endef
$(foreach level,$(FEAT_LEVELS),$(eval $(call feat_stage_rule,$(level))))

# The spares that each 1.5 netlist uses (FEAT_USED_<level>, in the
# Makefile, since the hand-off reads it): at 156.25 MHz the 1.3 table and
# the 1.5 table together (design review H1), where a 1.5 row for a pin
# takes the place of the 1.3 row for it; at 175 MHz the 1.5 table alone.
build/$(FEAT)/used_spares.csv: flow/tse_top_stall_flag/connections.csv flow/$(FEAT)/connections.csv scripts/combined_table.py
	mkdir -p $(@D)
	python3 scripts/combined_table.py $@ flow/tse_top_stall_flag/connections.csv flow/$(FEAT)/connections.csv

# equivalence of each 1.5 netlist with its grade's 1.5 RTL, with the used
# spares kept and the 1.3 flag register paired with its RTL register
$(foreach level,$(FEAT_LEVELS),$(eval EQUIVALENCE_STAGE_$(level) = 6_final))
$(foreach level,$(FEAT_LEVELS),$(eval SPARE_USED_$(level) = $(FEAT_USED_$(level))))
EQUIVALENCE_SDC_$(FEAT) = constraints/tse_top.sdc
EQUIVALENCE_SDC_$(FEAT175) = constraints/tse_top_175.sdc
EQUIVALENCE_GOLDEN_X_$(FEAT) = $(EQUIVALENCE_GOLDEN_X_tse_top_spares)
EQUIVALENCE_GOLDEN_X_$(FEAT175) = $(EQUIVALENCE_GOLDEN_X_tse_top_spares)
$(foreach level,$(FEAT_LEVELS),$(eval $(call equivalence_rules,$(level))))
equivalence-$(FEAT): build/$(FEAT)/used_spares.csv
.PHONY: feat-equivalence
feat-equivalence:
	@$(MAKE) --no-print-directory -k $(foreach level,$(FEAT_LEVELS),equivalence-$(level))

# the project's checks on each 1.5 layout, as on the 1.3 one
FEAT_CHECKS_$(FEAT) = build/checks-feat
FEAT_CHECKS_$(FEAT175) = build/checks-feat-175
FEAT_GATE_$(FEAT) = build/gate-feat
FEAT_GATE_$(FEAT175) = build/gate-feat-175
SPARE_NETLIST_$(FEAT) ?= $(call results,$(FEAT))/6_final.v
SPARE_NETLIST_$(FEAT175) ?= $(call results,$(FEAT175))/6_final.v
SPARE_DEF_$(FEAT) ?= build/$(FEAT)/final.def
SPARE_DEF_$(FEAT175) ?= build/$(FEAT175)/final.def
SPARE_GDS_$(FEAT) ?= build/$(FEAT)/final.gds
SPARE_GDS_$(FEAT175) ?= build/$(FEAT175)/final.gds
SPARE_LEFS_$(FEAT) ?= $(SPARE_LEFS_tse_top_stall_flag)
SPARE_LEFS_$(FEAT175) ?= $(SPARE_LEFS_tse_top_175_spares)
SPARE_HOLD_LOGS_$(FEAT) ?= $(SPARE_HOLD_LOGS_tse_top_stall_flag) build/tse_top_stall_flag/eco.log build/$(FEAT)/eco.log
SPARE_HOLD_LOGS_$(FEAT175) ?= $(SPARE_HOLD_LOGS_tse_top_175_spares) build/$(FEAT175)/eco.log
SPARE_PLAN_$(FEAT) ?= $(SPARE_PLAN_tse_top_stall_flag)
SPARE_PLAN_$(FEAT175) ?= $(SPARE_PLAN_tse_top_175_spares)
FEAT_STRIPE_$(FEAT) = tse_stripe_spares
FEAT_STRIPE_$(FEAT175) = tse_stripe_175_spares
FEAT_IR_PARTITION_$(FEAT) = build/signoff/tse_stripe_spares/report.json
FEAT_IR_PARTITION_$(FEAT175) = build/signoff/tse_stripe_175/report.json
FEAT_VIEWS_$(FEAT) = $(SPARE_PARTITION_VIEWS)
FEAT_VIEWS_$(FEAT175) = $(SPEED_VIEWS)
FEAT_FLAT_$(FEAT) = constraints/tse_top
FEAT_FLAT_$(FEAT175) = constraints/tse_top_175

# Every check runs even after an earlier miss; the layers of each rerouted
# net before and after say which of them brought a change on Metal5 or
# Via4 (a net routed there in the start is rerouted whole). ir-between-levels fails
# until the level's sign-off run has written its report.
define feat_checks_rule
.PHONY: checks-$(1)
checks-$(1): build/$(1)/src/.patched $(FEAT_USED_$(1))
	@failed=0; \
	$$(MAKE) --no-print-directory -k scan-shift bist-netlist reset-unknown STRIPE_NETLIST=$$(SPARE_NETLIST_$(FEAT_STRIPE_$(1))) \
	  TOP_NETLIST=$$(SPARE_NETLIST_$(1)) TOP_USED=$(FEAT_USED_$(1)) GATE_BUILD=$(FEAT_GATE_$(1)) \
	  GATE_RTL="$$(call rtl_files,$(1))" || failed=1; \
	$$(MAKE) --no-print-directory -k hold-buffers tm2-spacing ir-between-levels CHECKS=$(FEAT_CHECKS_$(1)) \
	  FINAL_DEF_tse_stripe=$$(SPARE_DEF_$(FEAT_STRIPE_$(1))) FINAL_DEF_tse_top=$$(SPARE_DEF_$(1)) \
	  FINAL_GDS_tse_top=$$(SPARE_GDS_$(1)) CHECK_LEFS_tse_top="$$(SPARE_LEFS_$(1))" \
	  HOLD_LOGS_tse_stripe="$$(SPARE_HOLD_LOGS_$(FEAT_STRIPE_$(1)))" HOLD_LOGS_tse_top="$$(SPARE_HOLD_LOGS_$(1))" \
	  HOLD_USED_tse_top=$(FEAT_USED_$(1)) \
	  IR_PARTITION_REPORT=$(FEAT_IR_PARTITION_$(1)) IR_TOP_REPORT=build/signoff/$(1)/report.json \
	  || failed=1; \
	$$(MAKE) --no-print-directory flat-timing CHECKS=$(FEAT_CHECKS_$(1)) FINAL_DEF_tse_stripe=$$(SPARE_DEF_$(FEAT_STRIPE_$(1))) \
	  FINAL_DEF_tse_top=$$(SPARE_DEF_$(1)) CHECK_LEFS_tse_top="$$(SPARE_LEFS_$(1))" \
	  FLAT_PARTITION_VIEWS=$(FEAT_VIEWS_$(1)) FLAT_CONSTRAINTS=$(FEAT_FLAT_$(1)) || failed=1; \
	$$(MAKE) --no-print-directory -k spare-check spare-coverage SPARE_CHECKS=$(FEAT_CHECKS_$(1)) SPARE_CHECK_LEVELS=$(1) || failed=1; \
	$$(MAKE) --no-print-directory mask-changes MASK_BEFORE=build/$(FEAT_START_$(1))/final.gds MASK_AFTER=build/$(1)/final.gds \
	  MASK_REPORT=$(FEAT_CHECKS_$(1))/mask_changes.txt || failed=1; \
	python3 scripts/net_layers.py build/$(1)/rerouted_nets.txt build/$(FEAT_START_$(1))/final.def build/$(1)/final.def \
	  > $(FEAT_CHECKS_$(1))/net_layers.txt 2>&1 && tail -n 2 $(FEAT_CHECKS_$(1))/net_layers.txt \
	  || { cat $(FEAT_CHECKS_$(1))/net_layers.txt; echo "FAIL layers of the rerouted nets"; failed=1; }; \
	[ $$$$failed = 0 ] && echo "PASS checks $(1)" || echo "FAIL checks $(1)"; exit $$$$failed
endef
$(foreach level,$(FEAT_LEVELS),$(eval $(call feat_checks_rule,$(level))))

# The spare check on the 1.3 top's 1.5 netlist with the 1.5 table alone
# must fail (design review H1): the 1.3 flag register's D then sits on a
# functional net and its spares count as free.
.PHONY: feat-spare-check-alone
feat-spare-check-alone:
	@mkdir -p build/checks-feat-alone
	@if $(MAKE) --no-print-directory spare-check SPARE_CHECKS=build/checks-feat-alone SPARE_CHECK_LEVELS=$(FEAT) \
	    FEAT_USED_$(FEAT)=flow/$(FEAT)/connections.csv > build/checks-feat-alone/run.log 2>&1; then \
	  echo "FAIL the spare check passed $(FEAT) with the 1.5 table alone (build/checks-feat-alone/run.log)"; exit 1; \
	else \
	  grep -m3 -E '^FAIL|^ERROR|^  ' build/checks-feat-alone/spare_check_$(FEAT).log | sed 's/^/  /'; \
	  echo "PASS the spare check fails $(FEAT) with the 1.5 table alone, as it must"; \
	fi


# both grades' 1.5 layouts and their synthesized 1.5 RTL; with -j 2 the
# two stages run side by side on four threads each. The flow's final report
# and its GDS step are two calls, since a call of the flow under -j takes
# the job slots and started the GDS before the report had written the DEF
# (release run of commit 4628f7b).
.PHONY: feat-stage
feat-stage: $(foreach level,$(FEAT_LEVELS),layout-$(level) build/$(level)/synth.v)

# The start's own netlist against the grade's 1.5 RTL must differ, so that
# the equivalence above is seen to judge the change: this passes only where
# the layout step finds a difference at both grades.
FEAT_EQUIVALENCE_START = $(EQUIVALENCE_ROOT)/feat-start
.PHONY: feat-equivalence-start
feat-equivalence-start:
	@missed=0; for level in $(FEAT_LEVELS); do \
	  case $$level in $(FEAT)) start=$(FEAT_START_$(FEAT));; *) start=$(FEAT_START_$(FEAT175));; esac; \
	  rm -f $(FEAT_EQUIVALENCE_START)/$$level/layout.status; \
	  $(MAKE) --no-print-directory equivalence-$$level NETLIST_$$level=$(EQUIVALENCE_ROOT)/$$start/layout/6_final.v \
	    EQUIVALENCE_ROOT=$(FEAT_EQUIVALENCE_START) > $(FEAT_EQUIVALENCE_START)-$$level.log 2>&1; \
	  status=$$(cat $(FEAT_EQUIVALENCE_START)/$$level/layout.status 2>/dev/null); \
	  if [ "$$status" = 1 ]; then echo "$$level: the start $$start differs from the 1.5 RTL, as it must: $$(grep against $(FEAT_EQUIVALENCE_START)-$$level.log | tail -1)"; \
	  else echo "MISSED $$level: the start $$start was not found to differ (exit $${status:-none}, log $(FEAT_EQUIVALENCE_START)-$$level.log)"; missed=1; fi; \
	done; exit $$missed
feat-equivalence-start: $(EQUIVALENCE_ROOT)/$(FEAT_START_$(FEAT))/layout/6_final.v $(EQUIVALENCE_ROOT)/$(FEAT_START_$(FEAT175))/layout/6_final.v

# The waiting consumer of the testbench (ready one cycle after valid,
# through its register) on the final netlists (design review H2): each 1.5
# top passes, and the 1.3 and 1.4 tops deadlock, as on RTL
.PHONY: feat-gate
feat-gate: $(foreach level,$(FEAT_LEVELS),build/$(level)/src/.patched)
	@failed=0; \
	$(MAKE) --no-print-directory feat-gate-wait FEAT_TESTS=build/feat_tests/gate-$(FEAT) \
	  TOP_NETLIST=$(SPARE_NETLIST_$(FEAT)) STRIPE_NETLIST=$(SPARE_NETLIST_tse_stripe_spares) || failed=1; \
	$(MAKE) --no-print-directory feat-gate-wait FEAT_TESTS=build/feat_tests/gate-$(FEAT175) FEAT_GATE_PERIOD=5.714 \
	  FEAT_GATE_SOURCES=build/$(FEAT175)/src TOP_NETLIST=$(SPARE_NETLIST_$(FEAT175)) \
	  STRIPE_NETLIST=$(SPARE_NETLIST_tse_stripe_175_spares) || failed=1; \
	$(MAKE) --no-print-directory feat-gate-wait FEAT_TESTS=build/feat_tests/gate-tse_top_stall_flag FEAT_GATE_EXPECT=deadlock \
	  TOP_NETLIST=$(SPARE_NETLIST_tse_top_stall_flag) STRIPE_NETLIST=$(SPARE_NETLIST_tse_stripe_spares) || failed=1; \
	$(MAKE) --no-print-directory feat-gate-wait FEAT_TESTS=build/feat_tests/gate-tse_top_175_spares FEAT_GATE_EXPECT=deadlock \
	  FEAT_GATE_PERIOD=5.714 FEAT_GATE_SOURCES=build/$(FEAT175)/src TOP_NETLIST=$(SPARE_NETLIST_tse_top_175_spares) \
	  STRIPE_NETLIST=$(SPARE_NETLIST_tse_stripe_175_spares) || failed=1; \
	exit $$failed

# The feature pins' worst setup slack at the slow corner, before and after
# the change: each grade's start and its 1.5 top, with the netlist and
# parasitics of each one's own sign-off run, at the grade's period (the
# boundary lines of scripts/trial_timing.tcl; fast corner for hold)
FEAT_SIGNOFF_START_$(FEAT) = tse_top_stall_flag
FEAT_SIGNOFF_START_$(FEAT175) = tse_top_175
FEAT_FUNC_SDC_$(FEAT) = constraints/tse_top_func.sdc
FEAT_FUNC_SDC_$(FEAT175) = constraints/tse_top_175_func.sdc
feat_port_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(call trial_corner,$(2)).lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(call trial_sram_corner,$(2)).lib \
	build/$(FEAT_PARTITION_$(1))/views/tse_stripe_$(2).lib
.PHONY: feat-ports
feat-ports:
	@mkdir -p build/feat-ports
	@failed=0; for level in $(FEAT_LEVELS); do \
	  case $$level in $(FEAT)) start=$(FEAT_SIGNOFF_START_$(FEAT)); sdc=$(FEAT_FUNC_SDC_$(FEAT)); \
	      slow="$(call feat_port_libs,$(FEAT),slow)"; fast="$(call feat_port_libs,$(FEAT),fast)";; \
	    *) start=$(FEAT_SIGNOFF_START_$(FEAT175)); sdc=$(FEAT_FUNC_SDC_$(FEAT175)); \
	      slow="$(call feat_port_libs,$(FEAT175),slow)"; fast="$(call feat_port_libs,$(FEAT175),fast)";; \
	  esac; \
	  for run in $$start $$level; do for corner in slow fast; do \
	    libs=$$slow; [ $$corner = fast ] && libs=$$fast; \
	    spef=build/signoff/$$run/parasitics/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	    log=build/feat-ports/$${run}_$$corner.log; \
	    [ -s build/signoff/$$run/layout/final.v ] && [ -s $$spef ] \
	      || { echo "FAIL feature ports: no sign-off netlist or $$corner parasitics of $$run"; failed=1; continue; }; \
	    TOP=tse_top NETLIST=build/signoff/$$run/layout/final.v SPEF=$$spef SDC=$$sdc LIBS="$$libs" \
	      TABLE=build/feat-ports/$${run}_$$corner.csv TITLE="$$run func $$corner" \
	      $(call pnr_session,scripts/trial_timing.tcl) > $$log 2>&1 || { tail -5 $$log; failed=1; continue; }; \
	    grep -E '^boundary (feat_ready|feat_valid|feat_last|feat_data\[0\]) ' $$log | sed "s/^/$$run $$corner: /" \
	      || { echo "FAIL feature ports: no boundary line in $$log"; failed=1; }; \
	  done; done; \
	done; exit $$failed
