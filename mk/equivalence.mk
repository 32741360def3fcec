include tools/equivalence.mk

# Each level's last netlist is proved equal to its RTL in two steps: the RTL
# against the synthesized netlist, then that netlist against the last one,
# register by register. Scan is held in functional mode and the scan outputs
# are taken off both sides, as are spare cells (named spare_), which serve
# no function. Where a metal-only change uses spares, its connection table
# SPARE_USED_<level> keeps the used ones, and each used register takes the
# name of its RTL register in the synthesized netlist, so that the second
# step pairs the two that the table names. The checker refuses paths through
# a symbolic link, so it works in the real build folder, with its inputs one
# folder down.
EQUIVALENCE_ROOT := $(shell realpath -m build)/equiv
EQUIVALENCE_HELD = scan_en=0 test_mode=0
EQUIVALENCE_REMOVED = scan_out

equivalence_folder = $(EQUIVALENCE_ROOT)/$(1)
equivalence_macros = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(call design_file,$(1))"))["macros"]))')
equivalence_libraries = $(realpath $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(filter RM_%,$(call equivalence_macros,$(1))),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib))
equivalence_boxes = $(filter-out RM_%,$(call equivalence_macros,$(1)))
# the constraints that the level's synthesis netlist was made with: its
# design's, or EQUIVALENCE_SDC_<level>
equivalence_sdc = $(or $(EQUIVALENCE_SDC_$(1)),constraints/$(call design_of,$(1)).sdc)

# The last netlist of a level is NETLIST_<level>, or NETLIST where one level
# is asked for, else the one written from the flow's database of the stage
# EQUIVALENCE_STAGE_<level> or EQUIVALENCE_STAGE (3_place, 4_cts, 5_1_grt or
# 6_final; the placed one by default).
EQUIVALENCE_STAGE = 3_place
equivalence_stage = $(or $(EQUIVALENCE_STAGE_$(1)),$(EQUIVALENCE_STAGE))
equivalence_netlist = $(or $(NETLIST_$(1)),$(NETLIST),$(call equivalence_folder,$(1))/layout/$(call equivalence_stage,$(1)).v)
ifneq ($(NETLIST),)
ifneq ($(or $(filter equivalence equivalence-fault,$(MAKECMDGOALS)),$(word 2,$(filter equivalence-%,$(MAKECMDGOALS)))),)
$(error NETLIST is one level's netlist: give NETLIST_<level>, or ask for one level)
endif
endif

.PHONY: equivalence equivalence-fault $(foreach level,$(LEVELS),equivalence-$(level))

equivalence:
	@failed=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory equivalence-$$level || failed=1; \
	done; exit $$failed

define equivalence_rules
$(call equivalence_folder,$(1))/inputs/reference.v: $(call design_file,$(1)) $(call rtl_files,$(1)) tools/equivalence.mk
	mkdir -p $$(@D)
	$(call equivalence_reference,$(call design_of,$(1)),$$(@D),$(call equivalence_libraries,$(1)),$(call equivalence_boxes,$(1)),$(EQUIVALENCE_REMOVED),$(call rtl_files,$(1))) \
	  > $(call equivalence_folder,$(1))/reference.log 2>&1 || (tail -20 $(call equivalence_folder,$(1))/reference.log; exit 1)

# the stages guide the first proof; the netlist of this run must be the flow's
$(call equivalence_folder,$(1))/inputs/stages/ladder.txt: $(call design_file,$(1)) $(call rtl_files,$(1)) $(call equivalence_sdc,$(1)) \
	  tools/synth.tcl tools/equivalence_stages.tcl build/$(1)/synth.v
	rm -rf $(call equivalence_folder,$(1))/inputs/stages $(call equivalence_folder,$(1))/synthesis
	mkdir -p $(call equivalence_folder,$(1))/inputs
	$(call equivalence_stages,$(call equivalence_folder,$(1))/inputs/stages,$(call design_of,$(1)),$(call equivalence_folder,$(1))/synthesis,$(call equivalence_sdc,$(1)),$(call rtl_files,$(1))) \
	  > $(call equivalence_folder,$(1))/stages.log 2>&1 || (tail -20 $(call equivalence_folder,$(1))/stages.log; exit 1)
	cmp -s $(call equivalence_folder,$(1))/synthesis/synth.v build/$(1)/synth.v \
	  || (echo "the synthesis run with stages did not give build/$(1)/synth.v"; exit 1)

$(call equivalence_folder,$(1))/inputs/synthesized.v: build/$(1)/synth.v scripts/netlist_without_ports.tcl
	mkdir -p $$(@D)
	tclsh scripts/netlist_without_ports.tcl $$< $$@ $(call design_of,$(1)) $(EQUIVALENCE_REMOVED)

$(call equivalence_folder,$(1))/layout/%.v: $(call results,$(1))/%.odb scripts/layout_netlist.tcl
	mkdir -p $$(@D)
	ODB=$$< NETLIST=$$@ $(call pnr_session,scripts/layout_netlist.tcl) > $$(@:.v=.log) 2>&1 || (tail -20 $$(@:.v=.log); exit 1)

equivalence-$(1): $(call equivalence_folder,$(1))/inputs/reference.v $(call equivalence_folder,$(1))/inputs/stages/ladder.txt \
	  $(call equivalence_folder,$(1))/inputs/synthesized.v $(call equivalence_netlist,$(1))
	@tclsh scripts/netlist_without_ports.tcl $$(if $$(SPARE_USED_$(1)),--used $$(SPARE_USED_$(1)) --golden $(call equivalence_folder,$(1))/inputs/synthesized.v) \
	  $(call equivalence_netlist,$(1)) $(call equivalence_folder,$(1))/inputs/netlist.v $(call design_of,$(1)) $(EQUIVALENCE_REMOVED)
	@$(call equivalence_job,$(call design_file,$(1)),$(call equivalence_folder,$(1))/synthesis.yaml,synthesis, \
	  golden=inputs/reference.v candidate=inputs/synthesized.v boxes=inputs/reference.v.boxes hints=inputs/stages \
	  "libraries=$(call equivalence_libraries,$(1))" "held=$(EQUIVALENCE_HELD)" golden_x=$(EQUIVALENCE_GOLDEN_X_$(1)))
	@$(call equivalence_job,$(call design_file,$(1)),$(call equivalence_folder,$(1))/layout.yaml,layout, \
	  golden=inputs/synthesized.v candidate=inputs/netlist.v boxes=inputs/reference.v.boxes \
	  "libraries=$(call equivalence_libraries,$(1))" "held=$(EQUIVALENCE_HELD)")
	@failed=0; \
	{ $$(call equivalence_prove,$(call equivalence_folder,$(1)),synthesis,$(1) RTL against build/$(1)/synth.v); } || failed=1; \
	{ $$(call equivalence_prove,$(call equivalence_folder,$(1)),layout,$(1) build/$(1)/synth.v against $(or $(NETLIST_$(1)),$(NETLIST),$(call results,$(1))/$(call equivalence_stage,$(1)).odb)); } || failed=1; \
	exit $$$$failed
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

# Each level's last netlist with its first two-input NAND made a NOR. This
# passes only where the check fails at both levels with a difference found.
EQUIVALENCE_FAULTS = $(EQUIVALENCE_ROOT)/faults

define equivalence_fault
{ mkdir -p $(EQUIVALENCE_FAULTS); \
  sed '0,/^\( *\)sg13g2_nand2_1 /s//\1sg13g2_nor2_1 /' $(call equivalence_netlist,$(1)) > $(EQUIVALENCE_FAULTS)/$(1).v; \
  if cmp -s $(call equivalence_netlist,$(1)) $(EQUIVALENCE_FAULTS)/$(1).v; then \
    echo "MISSED $(1): no NAND to change"; false; \
  else \
    rm -f $(EQUIVALENCE_FAULTS)/$(1)/layout.status; \
    $(MAKE) --no-print-directory equivalence-$(1) NETLIST_$(1)=$(EQUIVALENCE_FAULTS)/$(1).v \
      EQUIVALENCE_ROOT=$(EQUIVALENCE_FAULTS) > $(EQUIVALENCE_FAULTS)/$(1).log 2>&1; \
    status=$$(cat $(EQUIVALENCE_FAULTS)/$(1)/layout.status 2>/dev/null); \
    if [ "$$status" = 1 ]; then echo "$(1) fails on the fault, as it should: $$(grep against $(EQUIVALENCE_FAULTS)/$(1).log | tail -1)"; \
    else echo "MISSED $(1): the check did not find the fault (exit $${status:-none})"; false; fi; \
  fi; }
endef

equivalence-fault: $(foreach level,$(LEVELS),$(call equivalence_netlist,$(level)))
	@missed=0; \
	$(foreach level,$(LEVELS),$(call equivalence_fault,$(level)) || missed=1;) \
	exit $$missed
