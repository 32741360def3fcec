# Release 1.1: the hot-pixel mask as an ECO on the released top. The 1.0
# sources stay as they are; eco/*.patch turn a copy of them into the 1.1
# sources, in the order of ECO_PATCHES.
ECO = tse_top_pixel_mask
ECO_DIR = build/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard $(addprefix eco/,rtl.patch model.patch tb.patch cases.patch))
eco_sources = $(shell find rtl tb model tests/cases -type f | sort)

.PHONY: eco-src eco-bench eco-model-test eco-check-cases

$(eval $(call stamp_rule,$(ECO),src,$(eco_sources) $(ECO_PATCHES)))
$(ECO_SRC)/.patched: $(ECO_DIR)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@
eco-src: $(ECO_SRC)/.patched
$(call rtl_files,$(ECO)) $(ECO_SRC)/tb/tse_top_tb.sv: $(ECO_SRC)/.patched ;

# testbench runs of the 1.1 sources at RTL, from the project's root as
# sign-off runs them; the design file gives each run's plusargs
ECO_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join("@".join(p.split()) for p in json.load(open("designs/$(ECO).json"))["bench"]["plusargs"]))')
$(ECO_DIR)/bench/obj/tse_top_tb: $(ECO_SRC)/.patched
	mkdir -p $(ECO_DIR)/bench
	sed 's|^rtl/|$(ECO_SRC)/rtl/|; s|^tb/|$(ECO_SRC)/tb/|' $(ECO_SRC)/tb/files.f > $(ECO_DIR)/bench/files.f
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module tse_top_tb \
	  -f $(ECO_DIR)/bench/files.f -Mdir $(ECO_DIR)/bench/obj -o tse_top_tb > $(ECO_DIR)/bench/build.log 2>&1 || (tail -20 $(ECO_DIR)/bench/build.log; exit 1)

eco-bench: $(ECO_DIR)/bench/obj/tse_top_tb
	@failed=0; for run in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_DIR)/bench/$$(echo $$run | tr -c 'a-zA-Z0-9_\n' _).log; \
	  $(ECO_DIR)/bench/obj/tse_top_tb $$(echo $$run | tr @ ' ') +period_ns=6.4 > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$run: $${verdict:-BENCH FAIL no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

eco-model-test: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && python3 model/test_model.py

eco-check-cases: $(ECO_SRC)/.patched
	rm -rf $(ECO_DIR)/cases && mkdir -p $(ECO_DIR)/cases
	cd $(ECO_SRC) && python3 model/make_cases.py --out ../cases > /dev/null
	diff -r -q $(ECO_SRC)/tests/cases $(ECO_DIR)/cases

# The ECO stage, on the released top's routed database. Its result is the
# final database of a run of its own, which the flow's last steps then
# report, extract and stream out as they do the 1.0 levels. make eco also
# makes the 1.1 sources and their netlist, which its sign-off reads.
ECO_RESULTS = $(call results,$(ECO))
eco_inputs = $(call results,tse_top)/6_final.odb $(call results,tse_top)/6_final.sdc \
	flow/$(ECO)/eco.tcl flow/$(ECO)/config.mk $(call settings,tse_top) constraints/tse_top.sdc \
	tools/routed_repair.tcl flow/common/final_extraction.tcl flow/common/report_stage.tcl flow/common/clock_report.tcl \
	flow/common/write_def.tcl build/tse_stripe/final.gds
$(eval $(call stamp_rule,$(ECO),eco,$(eco_inputs)))

.PHONY: eco eco-layout
eco: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v
eco-layout: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/stamps/eco
	rm -rf $(ECO_RESULTS) $(ECO_DIR)/final.*
	mkdir -p $(ECO_RESULTS)
	cp $(call results,tse_top)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(call results,tse_top)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	$(call orfs,$(ECO)) run RUN_SCRIPT=flow/$(ECO)/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || (tail -30 $(ECO_DIR)/eco.log; exit 1)
	cat $(ECO_DIR)/eco.txt
	grep -E 'DRT-0199' $(ECO_DIR)/eco.log > $(ECO_DIR)/route.log
	grep -E 'GRT-(0752|9010|1276|1279)' $(ECO_DIR)/eco.log > $(ECO_DIR)/global_route.log || true
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_DIR)/final.gds $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(ECO_DIR)/final.sdc &: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_DIR)/final.*
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call orfs,$(ECO)) do-6_report do-gds > $(ECO_DIR)/finish.log 2>&1 || (tail -20 $(ECO_DIR)/finish.log; exit 1)
	ODB=$(ECO_RESULTS)/6_final.odb DEF=$(ECO_DIR)/final.def $(call pnr_session,flow/common/write_def.tcl) > /dev/null
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/final.spef
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_DIR)/final.sdc
	$(call report_stage,$(ECO),6_final,$(ECO_RESULTS)/6_final.spef,$(ECO_DIR)/final_timing.rpt)
	$(call clock_report,$(ECO),6_final,$(ECO_RESULTS)/6_final.spef,$(ECO_DIR)/final_clock.rpt)
	head -6 $(ECO_DIR)/final_timing.rpt
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds

# The 1.1 RTL's own netlist, which the sign-off's equivalence compares with
# the ECO's netlist
$(ECO_DIR)/synth.v: $(ECO_SRC)/.patched constraints/tse_top.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,tse_top,$(ECO_DIR),constraints/tse_top.sdc,$(call rtl_files,$(ECO))) > $(ECO_DIR)/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth.log; exit 1)
	cat $(ECO_DIR)/synth_counts.txt

# equivalence of the ECO's netlist with the 1.1 RTL, as for the levels
$(eval $(call equivalence_rules,$(ECO)))

# Project checks on the ECO's top
# The 1.0 checks run on the ECO's layout and netlist, each into folders of
# its own, and every check runs even after an earlier miss. The top's IR
# drops come from the ECO's own sign-off run, so ir-between-levels fails
# until that run has written its report.
ECO_GATE_BUILD = build/gate-eco
ECO_CHECKS = build/checks-eco
.PHONY: eco-checks
eco-checks: $(ECO_SRC)/.patched
	@failed=0; \
	$(MAKE) --no-print-directory -k scan-shift bist-netlist reset-unknown TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	  GATE_BUILD=$(ECO_GATE_BUILD) GATE_RTL="$(call rtl_files,$(ECO))" || failed=1; \
	$(MAKE) --no-print-directory -k hold-buffers tm2-spacing ir-between-levels CHECKS=$(ECO_CHECKS) \
	  FINAL_DEF_tse_top=$(ECO_DIR)/final.def FINAL_GDS_tse_top=$(ECO_DIR)/final.gds HOLD_LOGS_tse_top=$(ECO_DIR)/eco.log \
	  IR_TOP_REPORT=build/signoff/$(ECO)/report.json || failed=1; \
	$(MAKE) --no-print-directory flat-timing CHECKS=$(ECO_CHECKS) FINAL_DEF_tse_top=$(ECO_DIR)/final.def || failed=1; \
	[ $$failed = 0 ] && echo "PASS eco checks" || echo "FAIL eco checks"; exit $$failed
