# Release 1.4: the 175 MHz speed grade of the release 1.3 design, both
# levels laid out anew. Its sources are the 1.3 sources (the 1.1 and 1.3
# patches on the 1.0 sources) with the grade's own patch on top, so
# INPUT_STALL is an ordinary register here. Each level is built as the
# 1.0 levels are, then takes the spare clusters of release 1.2 in a
# stage of its own, as the 1.2 levels did.
SPEED = speed_175
SPEED_DIR = build/$(SPEED)
SPEED_SRC = $(SPEED_DIR)/src
SPEED_PATCHES = $(STALL_PATCHES) $(wildcard eco/speed_175/rtl.patch)
# SPEED_LEVELS, SPEED_SPARE_LEVELS and the levels' designs stand in the
# Makefile, since the hand-off's rules read them
FLOW_BASE_tse_stripe_175 = tse_stripe
FLOW_BASE_tse_top_175 = tse_top
PARTITION_tse_top_175 = tse_stripe_175_spares
# The top's flow takes the views of the partition without its spares: the
# spare registers' clock, up to four buffers behind a branch, gives the
# view's clock tree path 2.96 ns against 2.16 ns at its last functional
# register, and a tree balanced to it put the top's registers 0.8 ns
# after the partitions'. The pins and obstructions are the same (pin
# comparison), and the top's GDS takes the partition with its spares.
PARTITION_VIEWS_tse_top_175 = tse_stripe_175
PARTITION_tse_top_175_spares = tse_stripe_175_spares
SPARE_START_tse_stripe_175_spares = tse_stripe_175
SPARE_START_tse_top_175_spares = tse_top_175
SPARE_FLOW_tse_stripe_175_spares = tse_stripe_175
SPARE_FLOW_tse_top_175_spares = tse_top_175
DESIGN_FILE_tse_stripe_175_spares = tse_stripe_175
DESIGN_FILE_tse_top_175_spares = tse_top_175
VIEW_SDC_tse_stripe_175_spares = constraints/tse_stripe_175.sdc
SPEED_VIEWS = build/tse_stripe_175_spares/views
# The spare stage of each level ends with its final DEF extracted as
# sign-off extracts it, and the paths of a net left open there put in an
# order that the reader joins (mk/spares.mk): in one run of the top
# (top175-9) a tie net's DEF listed a Metal2 segment before the collinear
# one that reaches it, and sign-off's parasitics check failed on it.
ROUTE_OPEN_LEFS_tse_stripe_175_spares = $(CHECK_LEFS_tse_stripe)
ROUTE_OPEN_LEFS_tse_top_175_spares = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SPEED_VIEWS)/tse_stripe.lef

.PHONY: speed-src speed-layout speed-route $(foreach stage,$(STAGES),$(foreach level,$(SPEED_LEVELS),$(stage)-$(level)))

$(eval $(call stamp_rule,$(SPEED),src,$(eco_sources) $(SPEED_PATCHES)))
$(SPEED_SRC)/.patched: $(SPEED_DIR)/stamps/src
	rm -rf $(SPEED_SRC)
	mkdir -p $(SPEED_SRC)/tests
	cp -r rtl tb model $(SPEED_SRC)/
	cp -r tests/cases $(SPEED_SRC)/tests/
	for patch in $(SPEED_PATCHES); do patch -p1 -s -d $(SPEED_SRC) < $$patch || exit 1; done
	touch $@
speed-src: $(SPEED_SRC)/.patched
$(sort $(foreach level,$(SPEED_LEVELS),$(call rtl_files,$(level)))) $(SPEED_SRC)/tb/tse_top_tb.sv: $(SPEED_SRC)/.patched ;

# the stages of each level, as for the 1.0 levels
$(foreach level,$(SPEED_LEVELS),$(eval synth-$(level): build/$(level)/synth.v))
$(foreach level,$(SPEED_LEVELS),$(eval floorplan-$(level): build/$(level)/floorplan.def))
$(foreach level,$(SPEED_LEVELS),$(eval place-$(level): build/$(level)/placed.def))
$(foreach level,$(SPEED_LEVELS),$(eval cts-$(level): build/$(level)/cts_timing.rpt))
$(foreach level,$(SPEED_LEVELS),$(eval grt-$(level): build/$(level)/grt_timing.rpt))
$(foreach level,$(SPEED_LEVELS),$(eval route-$(level): build/$(level)/final.gds))
$(foreach level,$(SPEED_LEVELS),$(foreach stage,synth floorplan place cts grt route,\
	$(eval $(call stamp_rule,$(level),$(stage),$(call $(stage)_inputs,$(level))))))
$(foreach level,$(SPEED_LEVELS),$(eval $(call synth_rule,$(level))))
$(foreach level,$(SPEED_LEVELS),$(eval $(call floorplan_rule,$(level))))
$(foreach level,$(SPEED_LEVELS),$(eval $(call cts_rule,$(level))))
$(foreach level,$(SPEED_LEVELS),$(eval $(call grt_rule,$(level))))
$(foreach level,$(SPEED_LEVELS),$(eval $(call route_rule,$(level))))

# the spare stage of each level, and the partition's views for the top
$(foreach level,$(SPEED_SPARE_LEVELS),$(eval $(call stamp_rule,$(level),spares,$(call spare_inputs,$(level)))))
$(foreach level,$(SPEED_SPARE_LEVELS),$(eval $(call spares_rule,$(level))))
$(eval $(call views_rule,tse_stripe_175_spares,$(SPEED_VIEWS)))
VIEW_SDC_tse_stripe_175 = constraints/tse_stripe_175.sdc
$(eval $(call views_rule,tse_stripe_175,build/tse_stripe_175/views))

# the partition alone with its spares, and the views of the partition
# without spares, which the 1.7 top's flow takes
.PHONY: speed-partition
speed-partition: build/tse_stripe_175_spares/final.gds build/tse_stripe_175/views/tse_stripe.lef \
	$(foreach corner,$(CORNERS),build/tse_stripe_175/views/tse_stripe_$(corner).lib)

# both levels to GDS with their spares, and the partition's views
speed-layout: build/tse_stripe_175_spares/final.gds build/tse_top_175_spares/final.gds \
	$(SPEED_VIEWS)/tse_stripe.lef $(foreach corner,$(CORNERS),$(SPEED_VIEWS)/tse_stripe_$(corner).lib)

# Pins: each level's LEF abstract against that of the 1.3 level that it
# replaces, outline, pin shapes, sides and order
PIN_REFERENCE_tse_stripe_175_spares = tse_stripe_spares
PIN_REFERENCE_tse_top_175_spares = tse_top_stall_flag
SPEED_PIN_LEVELS = $(foreach level,$(SPEED_SPARE_LEVELS),$(level) $(PIN_REFERENCE_$(level)))
define abstract_rule
build/$(1)/abstract.lef: $(call results,$(1))/6_final.odb scripts/abstract_lef.tcl
	ODB=$$< LEF=$$@.new $(call pnr_session,scripts/abstract_lef.tcl) > build/$(1)/abstract.log 2>&1 || (tail -20 build/$(1)/abstract.log; exit 1)
	mv $$@.new $$@
endef
$(foreach level,$(SPEED_PIN_LEVELS),$(eval $(call abstract_rule,$(level))))
.PHONY: speed-pins
speed-pins: $(foreach level,$(SPEED_PIN_LEVELS),build/$(level)/abstract.lef) scripts/pin_compare.py
	@failed=0; for level in $(SPEED_SPARE_LEVELS); do \
	  case $$level in tse_stripe_175_spares) reference=$(PIN_REFERENCE_tse_stripe_175_spares); macro=tse_stripe;; \
	    *) reference=$(PIN_REFERENCE_tse_top_175_spares); macro=tse_top;; esac; \
	  python3 scripts/pin_compare.py build/$$reference/abstract.lef build/$$level/abstract.lef --macro $$macro \
	    > build/$$level/pins.txt; status=$$?; tail -5 build/$$level/pins.txt; [ $$status = 0 ] || failed=1; \
	done; exit $$failed

# pictures of both levels with their spares, the spare clusters highlighted
LEFS_tse_stripe_175 = $(LEFS_tse_stripe)
LEFS_tse_top_175 = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SPEED_VIEWS)/tse_stripe.lef
PICTURE_WIDTH_tse_stripe_175 = 500
PICTURE_WIDTH_tse_top_175 = 1200
.PHONY: speed-pictures
speed-pictures: runs/tse_stripe_175_layout.png runs/tse_top_175_layout.png
runs/tse_stripe_175_layout.png runs/tse_top_175_layout.png: runs/%_layout.png: build/%_spares/final.def scripts/eco_cells_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< LEFS="$(LEFS_$*)" PNG=$@ WIDTH=$(PICTURE_WIDTH_$*) PATTERNS="spare_*" MARGIN=5000 \
	  openroad -gui -no_init -no_splash scripts/eco_cells_image.tcl > build/$*_spares/picture.log 2>&1 \
	  || (tail -20 build/$*_spares/picture.log; exit 1)
	test -s $@

# The spare stage's extraction check (scripts/spef_opens.py) on a
# hand-written net: it passes with the net joined, and fails with one
# resistor moved off the driver's side and with no net at all; the broken
# copies are made here from the joined one.
ROUTE_OPENS_TEST = build/route_opens_test
.PHONY: route-opens-test
route-opens-test:
	@mkdir -p $(ROUTE_OPENS_TEST)
	@sed 's/^3 \*1:1 \*1:2 10$$/3 *1:2 *1:3 10/' tests/route_opens/joined.spef > $(ROUTE_OPENS_TEST)/open.spef
	@grep -v '^\*D_NET\|^\*CONN\|^\*I \|^\*CAP\|^[0-9]\|^\*RES\|^\*END' tests/route_opens/joined.spef > $(ROUTE_OPENS_TEST)/empty.spef
	@failed=0; \
	python3 scripts/spef_opens.py tests/route_opens/joined.spef --out $(ROUTE_OPENS_TEST)/joined.txt \
	  > $(ROUTE_OPENS_TEST)/joined.log || { echo "FAIL route opens test: the joined net failed"; failed=1; }; \
	python3 scripts/spef_opens.py $(ROUTE_OPENS_TEST)/open.spef --out $(ROUTE_OPENS_TEST)/open.txt \
	  > $(ROUTE_OPENS_TEST)/open.log && { echo "FAIL route opens test: the open net passed"; failed=1; }; \
	grep -qx tie_net $(ROUTE_OPENS_TEST)/open.txt || { echo "FAIL route opens test: tie_net not listed"; failed=1; }; \
	python3 scripts/spef_opens.py $(ROUTE_OPENS_TEST)/empty.spef --out $(ROUTE_OPENS_TEST)/empty.txt \
	  > $(ROUTE_OPENS_TEST)/empty.log && { echo "FAIL route opens test: a SPEF without nets passed"; failed=1; }; \
	[ $$failed = 0 ] && echo "PASS route opens test" || echo "FAIL route opens test"; exit $$failed
