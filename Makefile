include tools/tools.mk

LEVELS = tse_stripe tse_top
CORNERS = slow typ fast
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
results = build/$(1)/results/ihp-sg13g2/$(call design_of,$(1))/base
# the design that a level's build holds: the ECO's build holds the top
design_of = $(or $(DESIGN_$(1)),$(1))
DESIGN_tse_top_pixel_mask = tse_top
DESIGN_tse_stripe_spares = tse_stripe
DESIGN_tse_top_spares = tse_top
DESIGN_tse_top_stall_flag = tse_top
# the 175 MHz speed grade of release 1.4: each level's flow, then its
# spare clusters (mk/speed_175.mk)
SPEED_LEVELS = tse_stripe_175 tse_top_175
SPEED_SPARE_LEVELS = tse_stripe_175_spares tse_top_175_spares
DESIGN_tse_stripe_175 = tse_stripe
DESIGN_tse_top_175 = tse_top
DESIGN_tse_stripe_175_spares = tse_stripe
DESIGN_tse_top_175_spares = tse_top
# the release 1.2 levels, with spare cells
SPARE_LEVELS = tse_stripe_spares tse_top_spares
# the release 1.5 tops of both grades (mk/feat_stage.mk), with the table of
# the spares that each uses: at 156.25 MHz the 1.3 rows and the 1.5 rows
# together. They stand here, since the hand-off's rules read them.
DESIGN_tse_top_feat_stage = tse_top
DESIGN_tse_top_175_feat_stage = tse_top
FEAT_USED_tse_top_feat_stage = build/tse_top_feat_stage/used_spares.csv
FEAT_USED_tse_top_175_feat_stage = flow/tse_top_175_feat_stage/connections.csv
# the release 1.6 levels of both grades (mk/fill_stage.mk), whose module
# names and design descriptions the hand-off's rules read
DESIGN_tse_stripe_fill = tse_stripe
DESIGN_tse_stripe_175_fill = tse_stripe
DESIGN_tse_top_fill = tse_top
DESIGN_tse_top_175_fill = tse_top
DESIGN_FILE_tse_stripe_fill = tse_stripe
DESIGN_FILE_tse_stripe_175_fill = tse_stripe_175
DESIGN_FILE_tse_top_fill = tse_top_feat_stage
DESIGN_FILE_tse_top_175_fill = tse_top_175_feat_stage
# the design description of a level: the 1.2 levels keep those of their
# start, since their RTL does not change
design_file = designs/$(or $(DESIGN_FILE_$(1)),$(1)).json
DESIGN_FILE_tse_stripe_spares = tse_stripe
DESIGN_FILE_tse_top_spares = tse_top_pixel_mask
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("$(call design_file,$(1))"))["files"]))')
corner_suffix = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m55C))
stripe_views = build/tse_stripe/views/tse_stripe.lef $(foreach corner,$(CORNERS),build/tse_stripe/views/tse_stripe_$(corner).lib)

STAGES = synth floorplan place cts grt route
.PHONY: $(STAGES) views handoff pictures check-floorplan FORCE \
	$(foreach stage,$(STAGES) check-floorplan,$(foreach level,$(LEVELS),$(stage)-$(level)))

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
grt: $(foreach level,$(LEVELS),grt-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))
views: $(stripe_views)

$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): build/$(level)/floorplan.def))
$(foreach level,$(LEVELS),$(eval place-$(level): build/$(level)/placed.def))
$(foreach level,$(LEVELS),$(eval cts-$(level): build/$(level)/cts_timing.rpt))
$(foreach level,$(LEVELS),$(eval grt-$(level): build/$(level)/grt_timing.rpt))
$(foreach level,$(LEVELS),$(eval route-$(level): build/$(level)/final.gds))

# Each stage depends on a stamp that holds the sha256 of its inputs. The
# stamp is rewritten only when that changes, so a stage is redone when the
# content of an input changes, not its date. Each make call writes its own
# temporary file, so that two calls in parallel lanes never share one. A stage removes only its own
# databases: those of later stages stay valid while its output is the same.
FORCE:
define stamp_rule
build/$(1)/stamps/$(2): $(3) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; sha256sum $(3) > $$$$new && { cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@; }
endef

# inputs of each stage; a stage's databases stay in the flow's results
# a level whose settings build on others' (FLOW_BASE_LEVEL, a list) also
# takes those levels' settings and scripts as inputs
settings = flow/$(1)/config.mk $(foreach base,$(FLOW_BASE_$(1)),flow/$(base)/config.mk) flow/floorplan.mk tools/tools.mk tools/layout_settings.tcl
flow_dirs = flow/$(1)/ $(foreach base,$(FLOW_BASE_$(1)),flow/$(base)/)
# the partition whose views and GDS a top's flow takes
PARTITION_tse_top = tse_stripe
# and the level whose views it takes, where they are another's (PARTITION_VIEWS_LEVEL)
partition_views = $(if $(PARTITION_$(1)),$(addprefix build/$(or $(PARTITION_VIEWS_$(1)),$(PARTITION_$(1)))/views/,tse_stripe.lef $(foreach corner,$(CORNERS),tse_stripe_$(corner).lib)))
# the constraints of a level: its own, or those of the level that SDC_LEVEL names
level_sdc = constraints/$(or $(SDC_$(1)),$(1)).sdc
synth_inputs = $(call design_file,$(1)) $(call rtl_files,$(1)) $(call level_sdc,$(1)) tools/synth.tcl tools/tools.mk
floorplan_inputs = build/$(1)/synth.v $(call level_sdc,$(1)) $(call settings,$(1)) \
	$(addprefix flow/common/,tracks.tcl fastroute.tcl scan_swap.tcl rows.tcl pin_rows.tcl write_def.tcl metal5_straps.tcl) \
	$(wildcard $(foreach dir,$(call flow_dirs,$(1)),$(addprefix $(dir),pins.tcl macros.tcl pdn.tcl post_pdn.tcl partition_joins.tcl supply_taps.tcl))) \
	$(call partition_views,$(1))
place_inputs = $(call results,$(1))/2_floorplan.odb $(call settings,$(1)) flow/common/scan_stitch.tcl flow/common/report_stage.tcl \
	$(wildcard $(addsuffix bus_stage.tcl,$(call flow_dirs,$(1))) $(addsuffix place_*.tcl,$(call flow_dirs,$(1))))
cts_inputs = $(call results,$(1))/3_place.odb $(call results,$(1))/3_place.sdc $(call settings,$(1)) $(call level_sdc,$(1)) \
	flow/common/cts.tcl flow/common/clock_report.tcl flow/common/report_stage.tcl $(wildcard $(addsuffix clock_*.tcl,$(call flow_dirs,$(1))))
grt_inputs = $(call results,$(1))/4_cts.odb $(call results,$(1))/4_cts.sdc $(call settings,$(1)) flow/common/report_stage.tcl \
	$(wildcard $(addsuffix antennas.tcl,$(call flow_dirs,$(1))))
route_inputs = $(call results,$(1))/5_1_grt.odb $(call results,$(1))/5_1_grt.sdc $(call settings,$(1)) \
	tools/routed_repair.tcl flow/common/write_def.tcl flow/common/report_stage.tcl flow/common/clock_report.tcl \
	flow/common/final_extraction.tcl $(wildcard $(addsuffix route_*.tcl,$(call flow_dirs,$(1)))) \
	$(if $(PARTITION_$(1)),build/$(PARTITION_$(1))/final.gds)
$(foreach level,$(LEVELS),$(foreach stage,synth floorplan place cts grt route,\
	$(eval $(call stamp_rule,$(level),$(stage),$(call $(stage)_inputs,$(level))))))

# synthesis
define synth_rule
build/$(1)/synth.v: build/$(1)/stamps/synth
	mkdir -p build/$(1)
	$(call synthesize,$(call design_of,$(1)),build/$(1),$(call level_sdc,$(1)),$(call rtl_files,$(1))) > build/$(1)/synth.log 2>&1 || (tail -20 build/$(1)/synth.log; exit 1)
	cat build/$(1)/synth_counts.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# Timing report of a stage: level, stage, parasitics, report
report_stage = $(call orfs,$(1)) run RUN_SCRIPT=flow/common/report_stage.tcl STAGE=$(2) PARASITICS=$(3) REPORT=$(4) \
	> $(4:.rpt=.log) 2>&1 || (tail -20 $(4:.rpt=.log); exit 1)
clock_report = $(call orfs,$(1)) run RUN_SCRIPT=flow/common/clock_report.tcl STAGE=$(2) PARASITICS=$(3) REPORT=$(4) \
	> $(4:.rpt=.log) 2>&1 || (tail -20 $(4:.rpt=.log); exit 1)

# Floorplan, macros, pins, scan swap and power grid, then placement with the
# chains stitched after global placement and a setup repair under ideal
# clocks, whose database becomes the placed one. The flow's synthesis step
# only takes the netlist over.
define floorplan_rule
build/$(1)/floorplan.def $(call results,$(1))/2_floorplan.odb &: build/$(1)/stamps/floorplan
	mkdir -p $(call results,$(1))
	rm -f $(call results,$(1))/1_* $(call results,$(1))/2_*
	cp build/$(1)/synth.v $(call results,$(1))/1_2_yosys.v
	cp $(call level_sdc,$(1)) $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc floorplan > build/$(1)/floorplan.log 2>&1 || (tail -20 build/$(1)/floorplan.log; exit 1)
	ODB=$(call results,$(1))/2_floorplan.odb DEF=build/$(1)/floorplan.def $(call pnr_session,flow/common/write_def.tcl) > /dev/null

build/$(1)/placed.def $(call results,$(1))/3_place.odb $(call results,$(1))/3_place.sdc &: build/$(1)/stamps/place
	rm -f $(call results,$(1))/3_*
	$(call orfs,$(1)) -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc place place_repair_timing > build/$(1)/place.log 2>&1 || (tail -20 build/$(1)/place.log; exit 1)
	cp $(call results,$(1))/3_6_place_repair_timing.odb $(call results,$(1))/3_place.odb
	$(call report_stage,$(1),3_place,placement,build/$(1)/place_timing.rpt)
	head -6 build/$(1)/place_timing.rpt
	ODB=$(call results,$(1))/3_place.odb DEF=build/$(1)/placed.def $(call pnr_session,flow/common/write_def.tcl) > /dev/null
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_rule,$(level))))

# Clock tree with the SRAM clock pins 1.0 ns early, timing repair against
# the port budgets of the built tree, and hold repair at both corners
define cts_rule
build/$(1)/cts_timing.rpt $(call results,$(1))/4_cts.odb $(call results,$(1))/4_cts.sdc &: build/$(1)/stamps/cts
	rm -f $(call results,$(1))/4_* build/$(1)/cts_timing.rpt
	$(call orfs,$(1)) do-4_1_cts do-4_cts > build/$(1)/cts.log 2>&1 || (tail -20 build/$(1)/cts.log; exit 1)
	$(call clock_report,$(1),4_cts,placement,build/$(1)/cts_clock.rpt)
	$(call report_stage,$(1),4_cts,placement,build/$(1)/cts_timing.rpt.new)
	mv build/$(1)/cts_timing.rpt.new build/$(1)/cts_timing.rpt
	head -6 build/$(1)/cts_timing.rpt
endef
$(foreach level,$(LEVELS),$(eval $(call cts_rule,$(level))))

# Global route, with repair and antenna repair on its parasitics. The router
# stops where the die lacks tracks; detailed routing waits, too, until setup
# is within GRT_SETUP_LIMIT of met.
GRT_SETUP_LIMIT = -0.1
define grt_rule
build/$(1)/grt_timing.rpt $(call results,$(1))/5_1_grt.odb $(call results,$(1))/5_1_grt.sdc &: build/$(1)/stamps/grt
	rm -f $(call results,$(1))/5_1_* build/$(1)/grt_timing.rpt
	$(call orfs,$(1)) do-5_1_grt > build/$(1)/grt.log 2>&1 || (tail -20 build/$(1)/grt.log; exit 1)
	sed -n '/Final congestion report/,/^Total/p' build/$(1)/grt.log | head -12
	grep -E 'GRT-9038|GRT-9011' build/$(1)/grt.log | tail -2
	$(call report_stage,$(1),5_1_grt,global_routing,build/$(1)/grt_timing.rpt.new)
	head -6 build/$(1)/grt_timing.rpt.new
	awk -v limit=$(GRT_SETUP_LIMIT) '/^setup wns/ { if ($$$$3 < limit) { print "setup misses by " -$$$$3 " ns at global route"; exit 1 } }' build/$(1)/grt_timing.rpt.new
	mv build/$(1)/grt_timing.rpt.new build/$(1)/grt_timing.rpt
endef
$(foreach level,$(LEVELS),$(eval $(call grt_rule,$(level))))

# Detailed route with antenna repair, fill cells, the final database with
# its parasitics, and the GDS merged with the macros' layouts. The final DEF
# is written from the database, as sign-off reads it.
define route_rule
build/$(1)/final.gds build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.sdc \
	$(call results,$(1))/6_final.odb $(call results,$(1))/6_final.spef $(call results,$(1))/6_final.sdc &: build/$(1)/stamps/route
	rm -f $(call results,$(1))/5_2_* $(call results,$(1))/5_3_* $(call results,$(1))/5_route.* $(call results,$(1))/6_* build/$(1)/final.gds
	$(call orfs,$(1)) do-5_2_route > build/$(1)/route.log 2>&1 || (tail -20 build/$(1)/route.log; exit 1)
	grep -E 'DRT-0199' build/$(1)/route.log | tail -1
	$(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds > build/$(1)/finish.log 2>&1 || (tail -20 build/$(1)/finish.log; exit 1)
	ODB=$(call results,$(1))/6_final.odb DEF=build/$(1)/final.def $(call pnr_session,flow/common/write_def.tcl) > /dev/null
	cp $(call results,$(1))/6_final.v build/$(1)/final.v
	cp $(call results,$(1))/6_final.spef build/$(1)/final.spef
	cp $(call results,$(1))/6_final.sdc build/$(1)/final.sdc
	$(call report_stage,$(1),6_final,$(call results,$(1))/6_final.spef,build/$(1)/final_timing.rpt)
	$(call clock_report,$(1),6_final,$(call results,$(1))/6_final.spef,build/$(1)/final_clock.rpt)
	head -6 build/$(1)/final_timing.rpt
	cp $(call results,$(1))/6_final.gds build/$(1)/final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call route_rule,$(level))))

# views for the level above, and the hand-off of both levels
include mk/handoff.mk

# resets of the partition around its BIST, from random start states
include mk/bist.mk

# a picture of each level's final layout, of the release 1.1 top's, and of
# each release 1.2 level's with its spare clusters
LEFS_tse_stripe = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
LEFS_tse_top = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/tse_stripe/views/tse_stripe.lef
LEFS_tse_top_pixel_mask = $(LEFS_tse_top)
LEFS_tse_stripe_spares = $(LEFS_tse_stripe)
LEFS_tse_top_spares = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/tse_stripe_spares/views/tse_stripe.lef
LEFS_tse_top_stall_flag = $(LEFS_tse_top_spares)
PICTURE_WIDTH_tse_stripe = 400
PICTURE_WIDTH_tse_top = 800
PICTURE_WIDTH_tse_top_pixel_mask = 800
pictures: $(foreach level,$(LEVELS) tse_top_pixel_mask tse_top_stall_flag,runs/$(level)_layout.png) runs/tse_top_gds.png \
	runs/tse_top_pixel_mask_eco_cells.png $(foreach level,$(SPARE_LEVELS),runs/$(level)_clusters.png) \
	runs/tse_top_stall_flag_change.png speed-pictures
runs/tse_top_gds.png: build/tse_top/final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py $< $@ --width 1200
runs/%_layout.png: build/%/final.def flow/common/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< LEFS="$(LEFS_$*)" PNG=$@ WIDTH=$(PICTURE_WIDTH_$*) \
	  openroad -gui -no_init -no_splash flow/common/layout_image.tcl > build/$*/picture.log 2>&1 || (tail -20 build/$*/picture.log; exit 1)
	test -s $@

# The cells that the ECO added, highlighted, on the spine by the dispatcher.
# Its 48 cells of the ring access decode, by the configuration block near x
# 400 to 700 um, lie outside this picture.
ECO_CELL_PATTERNS = eco_mask_* u_cfg.mask_*
ECO_CELL_AREA = 1800 0 2600 400
runs/tse_top_pixel_mask_eco_cells.png: build/tse_top_pixel_mask/final.def scripts/eco_cells_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< LEFS="$(LEFS_tse_top_pixel_mask)" PNG=$@ WIDTH=800 PATTERNS="$(ECO_CELL_PATTERNS)" \
	  WITHIN="$(ECO_CELL_AREA)" \
	  openroad -gui -no_init -no_splash scripts/eco_cells_image.tcl > build/tse_top_pixel_mask/eco_cells_picture.log 2>&1 \
	  || (tail -20 build/tse_top_pixel_mask/eco_cells_picture.log; exit 1)
	test -s $@

# the spare clusters highlighted on the whole of each 1.2 level
PICTURE_WIDTH_tse_stripe_spares = 500
PICTURE_WIDTH_tse_top_spares = 1200
runs/%_clusters.png: build/%/final.def scripts/eco_cells_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< LEFS="$(LEFS_$*)" PNG=$@ WIDTH=$(PICTURE_WIDTH_$*) PATTERNS="spare_*" MARGIN=5000 \
	  openroad -gui -no_init -no_splash scripts/eco_cells_image.tcl > build/$*/clusters_picture.log 2>&1 \
	  || (tail -20 build/$*/clusters_picture.log; exit 1)
	test -s $@

# the spares and start cells of the 1.3 change and the nets that it
# rerouted, highlighted on the part of the top that holds them
PICTURE_WIDTH_tse_top_stall_flag = 1200
runs/tse_top_stall_flag_change.png: build/tse_top_stall_flag/final.def build/tse_top_stall_flag/rerouted_nets.txt \
		flow/tse_top_stall_flag/connections.csv scripts/change_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< LEFS="$(LEFS_tse_top_stall_flag)" PNG=$@ WIDTH=1200 \
	  TABLE=flow/tse_top_stall_flag/connections.csv NETS=build/tse_top_stall_flag/rerouted_nets.txt \
	  openroad -gui -no_init -no_splash scripts/change_image.tcl > build/tse_top_stall_flag/change_picture.log 2>&1 \
	  || (tail -20 build/tse_top_stall_flag/change_picture.log; exit 1)
	test -s $@

# floorplan and scan targets on the placed design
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

# equivalence of each level's last netlist with its RTL
include mk/equivalence.mk

# gate-level simulations of the final netlists and layout checks of our own
include tools/simulation.mk
include mk/gatesim.mk
include mk/layout_checks.mk

# Sign-off of every level from the committed sources: the layouts, the
# hand-off views, the sign-off command on the partition and then the top,
# and the project's own checks. Each step runs even after an earlier miss.
.PHONY: signoff
signoff:
	scripts/signoff.sh

# unit testbench of the partition's surface memory, tap lanes and adder
# trees, with the scrub collisions of the second review's case 2
UNIT_SOURCES = rtl/tse_pkg.sv rtl/tse_clock_gate.sv rtl/tse_ram_1p_256x64.sv rtl/tse_bank_port.sv rtl/tse_surface.sv \
	rtl/tse_decay.sv rtl/tse_tap_lane.sv rtl/tse_tap_bank.sv rtl/tse_taps.sv rtl/tse_adder_tree.sv rtl/tse_sum.sv
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
.PHONY: unit
unit:
	mkdir -p build/unit
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module tse_datapath_tb \
	  -Mdir build/unit/obj -o tse_datapath_tb $(UNIT_SOURCES) $(KIT_MODELS) tests/unit/tse_datapath_tb.sv > build/unit/build.log 2>&1 \
	  || (tail -20 build/unit/build.log; exit 1)
	@failed=0; for seed in 1 2 3; do \
	  build/unit/obj/tse_datapath_tb +seed=$$seed > build/unit/seed$$seed.log 2>&1; \
	  verdict=$$(grep -E '^UNIT (PASS|FAIL)' build/unit/seed$$seed.log | tail -1); \
	  echo "seed $$seed: $${verdict:-UNIT FAIL no verdict}"; \
	  [ "$$verdict" = "UNIT PASS" ] || failed=1; \
	done; exit $$failed
include mk/eco.mk
include mk/spares.mk
include mk/spare_checks.mk
include mk/stall_flag.mk
include mk/mask_changes.mk
include mk/trial_175.mk
include mk/speed_175.mk
include mk/speed_checks.mk
include mk/speed_tests.mk
include mk/feat_stage.mk
include mk/feat_pictures.mk
include mk/feat_tests.mk
include mk/fill_stage.mk
include mk/fill_pictures.mk
include mk/signal_em.mk
include mk/grid_em.mk
include mk/fill_coupling.mk
include mk/density_table.mk
include mk/repair.mk
include mk/repair_tests.mk
