# Release 1.6: electromigration of the VDD and VSS grids of each
# configuration, from its sign-off run's current in every segment and via
GRID_EM ?= build/grid-em
GRID_EM_CONFIGS ?= tse_stripe tse_stripe_spares tse_stripe_175 tse_top tse_top_pixel_mask tse_top_spares \
	tse_top_stall_flag tse_top_feat_stage tse_top_175 tse_top_175_feat_stage \
	tse_stripe_fill tse_stripe_175_fill tse_top_fill tse_top_175_fill
GRID_EM_JOBS ?= 4
GRID_EM_OPENROAD_PYTHON ?= openroad -python -no_splash -exit
GRID_EM_BROKEN_CONFIG ?= tse_top

# Each configuration's inputs: its sign-off run, and the layout that the
# run's solver read, which is the run's own database copy. Setting
# GRID_EM_DEF_NAME and GRID_EM_LEFS_NAME reads a DEF instead.
define grid_em_inputs
GRID_EM_RUN_$(1) ?= build/signoff/$(1)
GRID_EM_ODB_$(1) ?= $$(GRID_EM_RUN_$(1))/layout/final.odb
GRID_EM_DEF_$(1) ?=
GRID_EM_LEFS_$(1) ?=
endef
$(foreach config,$(sort $(GRID_EM_CONFIGS) $(GRID_EM_BROKEN_CONFIG)),$(eval $(call grid_em_inputs,$(config))))
grid_em_inputs_of = $(if $(GRID_EM_DEF_$(1)),--def $(GRID_EM_DEF_$(1)) $(addprefix --lef ,$(GRID_EM_LEFS_$(1))),--odb $(GRID_EM_ODB_$(1))) \
	--ir $(GRID_EM_RUN_$(1))/ir --report $(GRID_EM_RUN_$(1))/report.json

.PHONY: grid-em grid-em-broken grid-em-broken-via grid-em-broken-strap $(addprefix grid-em-,$(GRID_EM_CONFIGS))

# A configuration passes only on exit 0 with its PASS line. A missing
# sign-off report or current file, an unparsed line, a segment or via that
# maps to no shape, or a crash ends without one.
$(addprefix grid-em-,$(GRID_EM_CONFIGS)): grid-em-%:
	@mkdir -p $(GRID_EM)
	@$(GRID_EM_OPENROAD_PYTHON) scripts/grid_em.py --name $* $(call grid_em_inputs_of,$*) > $(GRID_EM)/$*.txt 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)|^run time' $(GRID_EM)/$*.txt; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS grid em $*:' $(GRID_EM)/$*.txt; then \
	  grep -q '^FAIL' $(GRID_EM)/$*.txt || { tail -20 $(GRID_EM)/$*.txt; echo "FAIL grid em $*: no verdict, exit $$status"; }; \
	  exit 1; \
	fi

# every configuration runs, even after a miss
grid-em:
	@$(MAKE) --no-print-directory -k -j$(GRID_EM_JOBS) -Otarget $(addprefix grid-em-,$(GRID_EM_CONFIGS)) \
	  && echo "PASS grid em: $(words $(GRID_EM_CONFIGS)) configurations" \
	  || { echo "FAIL grid em: see $(GRID_EM)/NAME.txt"; exit 1; }

# Failure demos on one configuration: a copy of its sign-off layout with one
# fault on VDD, checked against the currents of its sign-off run on the sound
# layout. The solver is not run again, so each fault carries the current
# that the sound layout put there. via: the TopVia2 array nearest the
# largest tap cut to one via. strap: the top's own TopMetal1 strap with the
# largest use of its limit narrowed to 0.2 um about its centre. Each passes
# only when the check exits 1 with a miss at the planted place.
grid-em-broken: grid-em-broken-via grid-em-broken-strap

grid-em-broken-via grid-em-broken-strap: grid-em-broken-%:
	@mkdir -p $(GRID_EM)/broken
	@out=$(GRID_EM)/broken/$*; config=$(GRID_EM_BROKEN_CONFIG); \
	$(GRID_EM_OPENROAD_PYTHON) scripts/grid_em.py --name $$config $(call grid_em_inputs_of,$(GRID_EM_BROKEN_CONFIG)) \
	  --plant $* --plant-out $$out.odb > $$out.plant.txt 2>&1 \
	  || { cat $$out.plant.txt; echo "FAIL grid em broken $*: no faulty layout"; exit 1; }; \
	expect=$$(sed -n 's/^expect: //p' $$out.plant.txt); \
	[ -n "$$expect" ] || { cat $$out.plant.txt; echo "FAIL grid em broken $*: no planted place"; exit 1; }; \
	grep '^planted' $$out.plant.txt; \
	echo "the layout is altered and the solver's currents of the sound layout are kept"; \
	$(GRID_EM_OPENROAD_PYTHON) scripts/grid_em.py --name $$config --odb $$out.odb --ir $(GRID_EM_RUN_$(GRID_EM_BROKEN_CONFIG))/ir \
	  --report $(GRID_EM_RUN_$(GRID_EM_BROKEN_CONFIG))/report.json > $$out.txt 2>&1; status=$$?; \
	grep -F "$$expect" $$out.txt | grep '^FAIL'; \
	if [ $$status -eq 1 ] && grep '^FAIL' $$out.txt | grep -q -F "over 50%: $$expect"; then \
	  echo "PASS grid em broken $*: the check fails at $$expect ($$out.txt)"; \
	else \
	  tail -20 $$out.txt; echo "FAIL grid em broken $*: the check did not fail at $$expect, exit $$status"; exit 1; \
	fi
