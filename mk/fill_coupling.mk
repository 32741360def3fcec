# Coupling of each level's metal fill to its worst setup paths. Sign-off
# extracts the DEF, which holds no fill, so the estimate extracts the
# routed database twice, as drawn and with the fill shapes of the level's
# own GDS cell as one grounded net, and times both at the slow corner.
# The inputs are read where the fill stage left them and are not rebuilt
# here, so that a run never restarts the stage that is being estimated.
FILL_COUPLING_LEVEL ?= $(FILL_STRIPE)
FILL_COUPLING_THREADS ?= 2
FILL_COUPLING_WINDOW ?=
FILL_COUPLING_DIR = build/fill-coupling/$(FILL_COUPLING_LEVEL)
FILL_COUPLING_GDS = build/$(FILL_COUPLING_LEVEL)/final.gds

fill_coupling_case = $(call orfs,$(FILL_COUPLING_LEVEL)) NUM_CORES=$(FILL_COUPLING_THREADS) \
	OBJECTS_DIR=$(FILL_COUPLING_DIR)/$(1) LOG_DIR=$(FILL_COUPLING_DIR)/$(1) REPORTS_DIR=$(FILL_COUPLING_DIR)/$(1) \
	COUPLING_DIR=$(FILL_COUPLING_DIR) COUPLING_CASE=$(1) FILL_SHAPES=$(abspath $(FILL_COUPLING_DIR)/shapes.txt) \
	run RUN_SCRIPT=scripts/fill_coupling.tcl > $(FILL_COUPLING_DIR)/$(1).log 2>&1 || (tail -20 $(FILL_COUPLING_DIR)/$(1).log; exit 1)

.PHONY: fill-coupling
fill-coupling:
	@for input in $(FILL_COUPLING_GDS) $(call results,$(FILL_COUPLING_LEVEL))/6_final.odb $(call results,$(FILL_COUPLING_LEVEL))/6_final.sdc; do \
	  [ -s $$input ] || { echo "$$input is missing"; exit 1; }; \
	done
	rm -rf $(FILL_COUPLING_DIR)
	mkdir -p $(FILL_COUPLING_DIR)
	$(PYTHON_EXE) scripts/fill_coupling.py shapes --gds $(FILL_COUPLING_GDS) --top $(call design_of,$(FILL_COUPLING_LEVEL)) \
	  --out $(FILL_COUPLING_DIR)/shapes.txt $(if $(FILL_COUPLING_WINDOW),--window $(FILL_COUPLING_WINDOW))
	$(call fill_coupling_case,drawn) & drawn=$$!; \
	$(call fill_coupling_case,fill) & fill=$$!; \
	wait $$drawn || failed=1; wait $$fill || failed=1; [ -z "$$failed" ]
	$(PYTHON_EXE) scripts/fill_coupling.py compare --dir $(FILL_COUPLING_DIR) | tee $(FILL_COUPLING_DIR)/summary.txt
