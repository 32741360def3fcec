include tools/tools.mk

LEVELS = tse_stripe tse_top
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
results = build/$(1)/results/ihp-sg13g2/$(1)/base
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
flow_scripts = $(wildcard flow/common/*.tcl flow/$(1)/*.tcl) flow/$(1)/config.mk flow/floorplan.mk

.PHONY: synth floorplan place check-floorplan $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) check-floorplan-$(level))

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): build/$(level)/floorplan.def))
$(foreach level,$(LEVELS),$(eval place-$(level): build/$(level)/placed.def))

# synthesis
define synth_rule
build/$(1)/synth.v: designs/$(1).json $(call rtl_files,$(1)) constraints/$(1).sdc tools/synth.tcl
	mkdir -p build/$(1)
	$(call synthesize,$(1),build/$(1),constraints/$(1).sdc,$(call rtl_files,$(1))) > build/$(1)/synth.log 2>&1 || (tail -20 build/$(1)/synth.log; exit 1)
	cat build/$(1)/synth_counts.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# Floorplan, macros, pins, scan swap and power grid, then placement with the
# chains stitched after global placement and a setup repair under ideal
# clocks, whose database becomes the placed one. Each stage's database stays
# in the flow's results; the flow's synthesis step only takes the netlist over.
define layout_rule
build/$(1)/floorplan.def: build/$(1)/synth.v constraints/$(1).sdc $(call flow_scripts,$(1)) $(2)
	rm -rf build/$(1)/results build/$(1)/logs build/$(1)/objects build/$(1)/reports
	mkdir -p $(call results,$(1))
	cp build/$(1)/synth.v $(call results,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc floorplan > build/$(1)/floorplan.log 2>&1 || (tail -20 build/$(1)/floorplan.log; exit 1)
	ODB=$(call results,$(1))/2_floorplan.odb DEF=$$@ $(call pnr_session,flow/common/write_def.tcl) > /dev/null

build/$(1)/placed.def: build/$(1)/floorplan.def
	rm -f $(call results,$(1))/3_*
	$(call orfs,$(1)) -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc place place_repair_timing > build/$(1)/place.log 2>&1 || (tail -20 build/$(1)/place.log; exit 1)
	cp $(call results,$(1))/3_6_place_repair_timing.odb $(call results,$(1))/3_place.odb
	$(call orfs,$(1)) run RUN_SCRIPT=flow/common/report_stage.tcl STAGE=3_place REPORT=build/$(1)/place_timing.rpt > /dev/null 2>&1
	head -5 build/$(1)/place_timing.rpt
	ODB=$(call results,$(1))/3_place.odb DEF=$$@ $(call pnr_session,flow/common/write_def.tcl) > /dev/null
endef
$(eval $(call layout_rule,tse_stripe,))
$(eval $(call layout_rule,tse_top,build/tse_stripe/views/tse_stripe.lef build/tse_stripe/views/tse_stripe_slow.lib build/tse_stripe/views/tse_stripe_fast.lib build/tse_stripe/views/tse_stripe_typ.lib))

# the partition's abstract and timing views for the top, a session a corner
build/tse_stripe/views/tse_stripe_%.lib: build/tse_stripe/placed.def flow/common/abstract.tcl constraints/tse_stripe.sdc
	CORNER=$* ODB=$(call results,tse_stripe)/3_place.odb SDC=constraints/tse_stripe.sdc VIEWS=build/tse_stripe/views \
	  $(call pnr_session,flow/common/abstract.tcl) > build/tse_stripe/views_$*.log 2>&1 || (tail -20 build/tse_stripe/views_$*.log; exit 1)
build/tse_stripe/views/tse_stripe.lef: build/tse_stripe/views/tse_stripe_slow.lib

# floorplan and scan targets on the placed design
LEFS_tse_stripe = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
LEFS_tse_top = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/tse_stripe/views/tse_stripe.lef
define check_rule
check-floorplan-$(1): build/$(1)/placed.def
	LEVEL=$(1) DEF=build/$(1)/placed.def LEFS="$(LEFS_$(1))" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call check_rule,$(level))))

# testbench runs at RTL, in two-state simulation and in four states
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("designs/tse_top.json"))["bench"]["plusargs"]))')
BENCH_SOURCES = tb/files.f tb/tse_top_tb.sv $(call rtl_files,tse_top)

.PHONY: bench bench-four-state cases check-cases model-test

build/bench/obj/tse_top_tb: $(BENCH_SOURCES)
	mkdir -p build/bench
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module tse_top_tb \
	  -f tb/files.f -Mdir build/bench/obj -o tse_top_tb > build/bench/build.log 2>&1 || (tail -20 build/bench/build.log; exit 1)

bench: build/bench/obj/tse_top_tb
	@failed=0; for run in $(BENCH_RUNS); do \
	  build/bench/obj/tse_top_tb +test=$$run +period_ns=6.4 > build/bench/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' build/bench/$$run.log | tail -1); \
	  echo "$$run: $${verdict:-BENCH FAIL no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

bench-four-state:
	mkdir -p build/bench
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(call simulate_four_state,tb/files.f,tse_top_tb,$$run,1) > build/bench/four_state_$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' build/bench/four_state_$$run.log | tail -1); \
	  echo "$$run: $${verdict:-BENCH FAIL no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# reference model and the generated cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

check-cases:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/make_cases.py --out build/cases > /dev/null
	diff -r -q tests/cases build/cases

# every check of CI, with a line of counts at the end
.PHONY: check
check:
	scripts/check.sh
