# Release 1.3: the input-stall flag and REVISION 0x0002, a metal-only change
# on the routed 1.2 top. The 1.3 sources are the 1.1 sources with the
# patches of eco/stall_flag on top, in the order of STALL_PATCHES.
STALL = tse_top_stall_flag
STALL_DIR = build/$(STALL)
STALL_SRC = $(STALL_DIR)/src
STALL_PATCHES = $(ECO_PATCHES) $(wildcard $(addprefix eco/stall_flag/,rtl.patch model.patch tb.patch cases.patch))

.PHONY: stall-src stall-bench stall-model-test stall-check-cases

$(eval $(call stamp_rule,$(STALL),src,$(eco_sources) $(STALL_PATCHES)))
$(STALL_SRC)/.patched: $(STALL_DIR)/stamps/src
	rm -rf $(STALL_SRC)
	mkdir -p $(STALL_SRC)/tests
	cp -r rtl tb model $(STALL_SRC)/
	cp -r tests/cases $(STALL_SRC)/tests/
	for patch in $(STALL_PATCHES); do patch -p1 -s -d $(STALL_SRC) < $$patch || exit 1; done
	touch $@
stall-src: $(STALL_SRC)/.patched
$(call rtl_files,$(STALL)) $(STALL_SRC)/tb/tse_top_tb.sv: $(STALL_SRC)/.patched ;

# testbench runs of the 1.3 sources at RTL, as for the 1.1 sources
STALL_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join("@".join(p.split()) for p in json.load(open("designs/$(STALL).json"))["bench"]["plusargs"]))')
$(STALL_DIR)/bench/obj/tse_top_tb: $(STALL_SRC)/.patched
	mkdir -p $(STALL_DIR)/bench
	sed 's|^rtl/|$(STALL_SRC)/rtl/|; s|^tb/|$(STALL_SRC)/tb/|' $(STALL_SRC)/tb/files.f > $(STALL_DIR)/bench/files.f
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module tse_top_tb \
	  -f $(STALL_DIR)/bench/files.f -Mdir $(STALL_DIR)/bench/obj -o tse_top_tb > $(STALL_DIR)/bench/build.log 2>&1 || (tail -20 $(STALL_DIR)/bench/build.log; exit 1)

stall-bench: $(STALL_DIR)/bench/obj/tse_top_tb
	@failed=0; for run in $(STALL_BENCH_RUNS); do \
	  log=$(STALL_DIR)/bench/$$(echo $$run | tr -c 'a-zA-Z0-9_\n' _).log; \
	  $(STALL_DIR)/bench/obj/tse_top_tb $$(echo $$run | tr @ ' ') +period_ns=6.4 > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$run: $${verdict:-BENCH FAIL no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

stall-model-test: $(STALL_SRC)/.patched
	cd $(STALL_SRC) && python3 model/test_model.py

stall-check-cases: $(STALL_SRC)/.patched
	rm -rf $(STALL_DIR)/cases && mkdir -p $(STALL_DIR)/cases
	cd $(STALL_SRC) && python3 model/make_cases.py --out ../cases > /dev/null
	diff -r -q $(STALL_SRC)/tests/cases $(STALL_DIR)/cases

# The 1.3 RTL's own netlist, which equivalence compares with the routed
# 1.3 netlist
$(STALL_DIR)/synth.v: $(STALL_SRC)/.patched constraints/tse_top.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,tse_top,$(STALL_DIR),constraints/tse_top.sdc,$(call rtl_files,$(STALL))) > $(STALL_DIR)/synth.log 2>&1 || (tail -20 $(STALL_DIR)/synth.log; exit 1)
	cat $(STALL_DIR)/synth_counts.txt

# The stage on the routed 1.2 top applies the connection table, reroutes
# the touched nets and writes the final database; the flow's last steps
# then report, extract and stream it out as for the other levels.
STALL_RESULTS = $(call results,$(STALL))
stall_inputs = $(call results,tse_top_spares)/6_final.odb $(call results,tse_top_spares)/6_final.sdc \
	flow/common/metal_change.tcl flow/$(STALL)/connections.csv flow/$(STALL)/config.mk flow/tse_top_spares/config.mk \
	$(call settings,tse_top) constraints/tse_top.sdc flow/common/final_extraction.tcl flow/common/report_stage.tcl \
	flow/common/clock_report.tcl flow/common/write_def.tcl build/tse_stripe_spares/final.gds $(spare_stripe_views)
$(eval $(call stamp_rule,$(STALL),change,$(stall_inputs)))

.PHONY: stall-flag stall-layout
stall-flag: $(STALL_DIR)/final.gds $(STALL_DIR)/synth.v
stall-layout: $(STALL_RESULTS)/6_1_fill.odb

$(STALL_RESULTS)/6_1_fill.odb: $(STALL_DIR)/stamps/change
	rm -rf $(STALL_RESULTS) $(STALL_DIR)/final.*
	mkdir -p $(STALL_RESULTS)
	cp $(call results,tse_top_spares)/6_final.odb $(STALL_RESULTS)/metal_start.odb
	cp $(call results,tse_top_spares)/6_final.sdc $(STALL_RESULTS)/metal_start.sdc
	$(call orfs,$(STALL)) run RUN_SCRIPT=flow/common/metal_change.tcl > $(STALL_DIR)/eco.log 2>&1 || (tail -30 $(STALL_DIR)/eco.log; exit 1)
	cat $(STALL_DIR)/change.txt
	grep -E 'DRT-0199' $(STALL_DIR)/eco.log > $(STALL_DIR)/route.log
	grep -E 'GRT-(0752|9010|1276|1279)' $(STALL_DIR)/eco.log > $(STALL_DIR)/global_route.log || true
	cp $(STALL_RESULTS)/metal_start.sdc $(STALL_RESULTS)/6_1_fill.sdc

$(STALL_DIR)/final.gds $(STALL_DIR)/final.def $(STALL_DIR)/final.v $(STALL_DIR)/final.spef $(STALL_DIR)/final.sdc &: $(STALL_RESULTS)/6_1_fill.odb
	rm -f $(STALL_RESULTS)/6_final.* $(STALL_DIR)/final.*
	cp $(STALL_RESULTS)/6_1_fill.sdc $(STALL_RESULTS)/6_final.sdc
	$(call orfs,$(STALL)) do-6_report do-gds > $(STALL_DIR)/finish.log 2>&1 || (tail -20 $(STALL_DIR)/finish.log; exit 1)
	ODB=$(STALL_RESULTS)/6_final.odb DEF=$(STALL_DIR)/final.def $(call pnr_session,flow/common/write_def.tcl) > /dev/null
	cp $(STALL_RESULTS)/6_final.v $(STALL_DIR)/final.v
	cp $(STALL_RESULTS)/6_final.spef $(STALL_DIR)/final.spef
	cp $(STALL_RESULTS)/6_final.sdc $(STALL_DIR)/final.sdc
	$(call report_stage,$(STALL),6_final,$(STALL_RESULTS)/6_final.spef,$(STALL_DIR)/final_timing.rpt)
	$(call clock_report,$(STALL),6_final,$(STALL_RESULTS)/6_final.spef,$(STALL_DIR)/final_clock.rpt)
	head -6 $(STALL_DIR)/final_timing.rpt
	cp $(STALL_RESULTS)/6_final.gds $(STALL_DIR)/final.gds

# equivalence of the 1.3 netlist with the 1.3 RTL, with the used spares kept
EQUIVALENCE_STAGE_$(STALL) = 6_final
.PHONY: equivalence-$(STALL)
$(eval $(call equivalence_rules,$(STALL)))

# The 1.0 checks, the spare checks and the mask change list on the 1.3
# layout, against the 1.3 RTL. The connection table names the spares in
# use. Every check runs even after an earlier miss; ir-between-levels
# fails until the 1.3 sign-off run has written its report.
STALL_CHECKS ?= build/checks-stall-flag
STALL_GATE_BUILD ?= build/gate-stall-flag
.PHONY: stall-checks
stall-checks: $(STALL_SRC)/.patched
	@failed=0; \
	$(MAKE) --no-print-directory -k scan-shift bist-netlist reset-unknown STRIPE_NETLIST=$(SPARE_NETLIST_tse_stripe_spares) \
	  TOP_NETLIST=$(SPARE_NETLIST_$(STALL)) TOP_USED=$(SPARE_USED_$(STALL)) GATE_BUILD=$(STALL_GATE_BUILD) \
	  GATE_RTL="$(call rtl_files,$(STALL))" || failed=1; \
	$(MAKE) --no-print-directory -k hold-buffers tm2-spacing ir-between-levels CHECKS=$(STALL_CHECKS) \
	  FINAL_DEF_tse_stripe=$(SPARE_DEF_tse_stripe_spares) FINAL_DEF_tse_top=$(SPARE_DEF_$(STALL)) \
	  FINAL_GDS_tse_top=$(SPARE_GDS_$(STALL)) CHECK_LEFS_tse_top="$(SPARE_LEFS_$(STALL))" \
	  HOLD_LOGS_tse_stripe="$(SPARE_HOLD_LOGS_tse_stripe_spares)" HOLD_LOGS_tse_top="$(SPARE_HOLD_LOGS_$(STALL))" \
	  HOLD_USED_tse_top=$(SPARE_USED_$(STALL)) \
	  IR_PARTITION_REPORT=build/signoff/tse_stripe_spares/report.json IR_TOP_REPORT=build/signoff/$(STALL)/report.json \
	  || failed=1; \
	$(MAKE) --no-print-directory flat-timing CHECKS=$(STALL_CHECKS) FINAL_DEF_tse_stripe=$(SPARE_DEF_tse_stripe_spares) \
	  FINAL_DEF_tse_top=$(SPARE_DEF_$(STALL)) CHECK_LEFS_tse_top="$(SPARE_LEFS_$(STALL))" \
	  FLAT_PARTITION_VIEWS=$(SPARE_PARTITION_VIEWS) || failed=1; \
	$(MAKE) --no-print-directory -k spare-check spare-coverage SPARE_CHECKS=$(STALL_CHECKS) SPARE_CHECK_LEVELS=$(STALL) || failed=1; \
	$(MAKE) --no-print-directory mask-changes MASK_REPORT=$(STALL_CHECKS)/mask_changes.txt || failed=1; \
	[ $$failed = 0 ] && echo "PASS stall checks" || echo "FAIL stall checks"; exit $$failed
