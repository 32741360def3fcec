# Release 1.3: the masks that change between the merged GDS of 1.2 and 1.3,
# layer by layer. A base layer that changes fails, and a change above Metal4
# gets a note.
MASK_BEFORE ?= build/tse_top_spares/final.gds
MASK_AFTER ?= build/tse_top_stall_flag/final.gds
MASK_REPORT ?= build/checks-stall/mask_changes.txt
MASK_PYTHON ?= $(PYTHON_EXE)
MASK_TEST ?= build/masks
# base-layer datatypes on which a release adds fill (release 1.6: Activ
# filler), reported and not failed
MASK_FILL_BASE ?=

.PHONY: mask-changes mask-changes-test

mask-changes:
	@mkdir -p $(dir $(MASK_REPORT))
	@$(MASK_PYTHON) scripts/mask_changes.py $(MASK_BEFORE) $(MASK_AFTER) $(addprefix --fill-base ,$(MASK_FILL_BASE)) \
	  > $(MASK_REPORT) 2>&1; \
	$(call check_verdict,$(MASK_REPORT),mask changes,^  +[0-9]+/|^NOTE|^  at|^time)

# Runs one comparison against the 1.2 top: case, after, exit status, a line
# that must be in the report, a line that must not be. Commas cannot appear
# in the patterns because they are arguments of call.
define mask_case
$(MASK_PYTHON) scripts/mask_changes.py $(MASK_BEFORE) $(2) $(6) > $(MASK_TEST)/test_$(1).txt 2>&1; status=$$?; \
if [ $$status = $(3) ] && grep -qE '$(4)' $(MASK_TEST)/test_$(1).txt && ! grep -qE '$(5)' $(MASK_TEST)/test_$(1).txt; then \
  echo "PASS mask changes test $(1): exit $$status, $$(grep -E '$(4)' $(MASK_TEST)/test_$(1).txt | head -1)"; \
else \
  echo "FAIL mask changes test $(1): exit $$status, expected exit $(3) with /$(4)/ and without /$(5)/ (log $(MASK_TEST)/test_$(1).txt)"; failed=1; \
fi;
endef

# The base-layer copies, a missing file and a cut-off file must fail, and
# an added Activ fill shape passes only where --fill-base names it. The
# comparison of the 1.2 top with itself must pass with no layer changed.
# The seeded copies are made in the recipe, not by a rule, so that make
# never rebuilds the 1.2 top to compare it.
mask-changes-test:
	@test -f $(MASK_BEFORE) || { echo "FAIL mask changes test: $(MASK_BEFORE) is missing"; exit 1; }
	@mkdir -p $(MASK_TEST)/seeded
	@if [ ! $(MASK_TEST)/seeded/.done -nt $(MASK_BEFORE) ] || [ ! $(MASK_TEST)/seeded/.done -nt scripts/mask_changes.py ]; then \
	  $(MASK_PYTHON) scripts/mask_changes.py $(MASK_BEFORE) --seed $(MASK_TEST)/seeded && touch $(MASK_TEST)/seeded/.done || exit 1; \
	fi
	@head -c 4096 $(MASK_BEFORE) > $(MASK_TEST)/truncated.gds
	@failed=0; \
	$(call mask_case,same,$(MASK_BEFORE),0,^PASS mask changes: metal layers changed: none$$, [1-9][0-9]* changed|^FAIL|^NOTE) \
	$(call mask_case,base_gatpoly,$(MASK_TEST)/seeded/base_gatpoly.gds,1,^FAIL base layer GatPoly drawing 5/0: 1 changed$$,^PASS) \
	$(call mask_case,base_gatpoly_fill,$(MASK_TEST)/seeded/base_gatpoly.gds,1,^FAIL base layer GatPoly drawing 5/0: 1 changed$$,^PASS,--fill-base 5/22) \
	$(call mask_case,activ_fill,$(MASK_TEST)/seeded/base_activ_fill.gds,1,^FAIL base layer Activ filler 1/22: 1 changed$$,^PASS) \
	$(call mask_case,activ_fill_named,$(MASK_TEST)/seeded/base_activ_fill.gds,0,^NOTE base layer Activ filler 1/22: 1 added,^FAIL,--fill-base 1/22) \
	$(call mask_case,metal2,$(MASK_TEST)/seeded/metal2.gds,0,^PASS mask changes: metal layers changed: Metal2 drawing 1$$,^FAIL|^NOTE) \
	$(call mask_case,metal5,$(MASK_TEST)/seeded/metal5.gds,0,^NOTE Metal5 drawing 67/0: 1 changed above Metal4,^FAIL|^PASS.*Metal[1-4]) \
	$(call mask_case,missing,$(MASK_TEST)/missing.gds,1,^FAIL mask changes: .*missing$$,^PASS) \
	$(call mask_case,truncated,$(MASK_TEST)/truncated.gds,1,^FAIL mask changes: .*cannot be read,^PASS) \
	[ $$failed = 0 ] && echo "PASS mask changes test" || echo "FAIL mask changes test"; exit $$failed
