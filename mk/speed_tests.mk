# Release 1.4: the BIST's march alignment, the March C- sequence at every macro with ev_ready at the
# partitions' pins, and INPUT_STALL's capture window during a BIST, on the grade's RTL. Each test
# also runs on broken inputs, which it must fail.
SPEED_TESTS = build/speed_tests
SPEED_TEST_TIMEOUT ?= 300
SPEED_TEST_LIST = tests/speed_175/files.f
SPEED_TEST_FILES = $(SPEED_TEST_LIST) $(wildcard tests/speed_175/*.sv)

.PHONY: speed-bist-test speed-bist-march speed-bist-sequence speed-bist-stall speed-bist-broken

# One run into its log: name, file list, plusargs, verdict. It passes only on exit 0 with the
# verdict's PASS line last, so a crash, a time-out or a missing verdict fails.
define speed_test_run
start=$$(date +%s); \
timeout $(SPEED_TEST_TIMEOUT) $(call simulate_rtl,-f $(2) $(3),speed_bist_tb) > $(SPEED_TESTS)/$(1).log 2>&1; status=$$?; \
verdict=$$(grep -E '^(PASS|FAIL) $(4)' $(SPEED_TESTS)/$(1).log | tail -1); \
grep -E '^(march |sequence |outside a BIST:|during a BIST:|simulated )' $(SPEED_TESTS)/$(1).log | sed 's/^/  /'; \
echo "$(1): $${verdict:-FAIL $(4): no verdict, exit $$status} ($$(($$(date +%s) - start)) s, log $(SPEED_TESTS)/$(1).log)"; \
[ $$status -eq 0 ] && [ "$$verdict" = "PASS $(4)" ]
endef

# The same on a broken input, which passes only when the test ends with its own FAIL verdict.
define speed_broken_run
start=$$(date +%s); \
timeout $(SPEED_TEST_TIMEOUT) $(call simulate_rtl,-f $(2) $(3),speed_bist_tb) > $(SPEED_TESTS)/$(1).log 2>&1; status=$$?; \
verdict=$$(grep -E '^(PASS|FAIL) $(4)' $(SPEED_TESTS)/$(1).log | tail -1); \
grep -E '^(march |outside a BIST:|during a BIST:|error:)' $(SPEED_TESTS)/$(1).log | head -6 | sed 's/^/  /'; \
if [ $$status -ne 0 ] && [ "$${verdict%%:*}" = "FAIL $(4)" ]; then \
  echo "$(1): failed as it must, $$verdict ($$(($$(date +%s) - start)) s, log $(SPEED_TESTS)/$(1).log)"; \
else \
  echo "$(1): FAIL, the broken input gave $${verdict:-no verdict}, exit $$status (log $(SPEED_TESTS)/$(1).log)"; false; \
fi
endef

speed_bist_march = $(call speed_test_run,march,$(SPEED_TEST_LIST),+test=march,march alignment)
speed_bist_sequence = $(call speed_test_run,sequence,$(SPEED_TEST_LIST),+test=sequence,march sequence)
speed_bist_stall = $(call speed_test_run,stall,$(SPEED_TEST_LIST),+test=stall,input stall window)
SPEED_BROKEN_COPIES = align_2 no_clear bist_en_early element_3_up ready_without_start
SPEED_BROKEN_LISTS = $(foreach copy,$(SPEED_BROKEN_COPIES),$(SPEED_TESTS)/$(copy)/files.f)
speed_bist_broken = { $(call speed_broken_run,march_align_2,$(SPEED_TESTS)/align_2/files.f,+test=march,march alignment); } || failed=1; \
	{ $(call speed_broken_run,sequence_bist_en_early,$(SPEED_TESTS)/bist_en_early/files.f,+test=sequence,march sequence); } || failed=1; \
	{ $(call speed_broken_run,sequence_element_3_up,$(SPEED_TESTS)/element_3_up/files.f,+test=sequence,march sequence); } || failed=1; \
	{ $(call speed_broken_run,sequence_ready_without_start,$(SPEED_TESTS)/ready_without_start/files.f,+test=sequence,march sequence); } || failed=1; \
	{ $(call speed_broken_run,stall_wrong_bound,$(SPEED_TEST_LIST),+test=stall +stall_bist_next_edge=5,input stall window); } || failed=1; \
	{ $(call speed_broken_run,stall_no_clear,$(SPEED_TESTS)/no_clear/files.f,+test=stall,input stall window); } || failed=1

# broken copies of the grade's RTL: the ALIGN wait at its 1.3 count, and a read of INPUT_STALL
# that leaves the flag set
$(SPEED_TESTS)/align_2/files.f: $(SPEED_SRC)/.patched $(SPEED_TEST_LIST)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(SPEED_SRC)/rtl $(@D)/rtl
	@sed -i "s/align_count == 2'd3/align_count == 2'd2/" $(@D)/rtl/tse_bist.sv
	@! cmp -s $(SPEED_SRC)/rtl/tse_bist.sv $(@D)/rtl/tse_bist.sv || { echo "FAIL align_2: the ALIGN compare was not found"; exit 1; }
	@sed 's|^$(SPEED_SRC)/rtl/|$(@D)/rtl/|' $(SPEED_TEST_LIST) > $@

$(SPEED_TESTS)/no_clear/files.f: $(SPEED_SRC)/.patched $(SPEED_TEST_LIST)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(SPEED_SRC)/rtl $(@D)/rtl
	@sed -i 's/(input_stall && !stall_read)/input_stall/' $(@D)/rtl/tse_cfg.sv
	@! cmp -s $(SPEED_SRC)/rtl/tse_cfg.sv $(@D)/rtl/tse_cfg.sv || { echo "FAIL no_clear: the flag's clear was not found"; exit 1; }
	@sed 's|^$(SPEED_SRC)/rtl/|$(@D)/rtl/|' $(SPEED_TEST_LIST) > $@

# broken copies for the sequence test: bist_en raised in ENTER instead of START, the partitions'
# element 3 run upwards, and march_start left out of a partition's ev_ready
$(SPEED_TESTS)/bist_en_early/files.f: $(SPEED_SRC)/.patched $(SPEED_TEST_LIST)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(SPEED_SRC)/rtl $(@D)/rtl
	@sed -i "s/bist_en <= (mode_q == START)/bist_en <= (mode_q == mode_t'(3'b010))/" $(@D)/rtl/tse_stripe_bist.sv
	@! cmp -s $(SPEED_SRC)/rtl/tse_stripe_bist.sv $(@D)/rtl/tse_stripe_bist.sv || { echo "FAIL bist_en_early: the bist_en register was not found"; exit 1; }
	@sed 's|^$(SPEED_SRC)/rtl/|$(@D)/rtl/|' $(SPEED_TEST_LIST) > $@

$(SPEED_TESTS)/element_3_up/files.f: $(SPEED_SRC)/.patched $(SPEED_TEST_LIST)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(SPEED_SRC)/rtl $(@D)/rtl
	@sed -i "s/assign down = (element_q == 3'd3)/assign down = ({element_q[2], 1'b0, element_q[0]} == 3'd3)/" $(@D)/rtl/tse_stripe_bist.sv
	@! cmp -s $(SPEED_SRC)/rtl/tse_stripe_bist.sv $(@D)/rtl/tse_stripe_bist.sv || { echo "FAIL element_3_up: the direction decode was not found"; exit 1; }
	@sed 's|^$(SPEED_SRC)/rtl/|$(@D)/rtl/|' $(SPEED_TEST_LIST) > $@

$(SPEED_TESTS)/ready_without_start/files.f: $(SPEED_SRC)/.patched $(SPEED_TEST_LIST)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(SPEED_SRC)/rtl $(@D)/rtl
	@sed -i 's/!bist_busy & !march_start &/!bist_busy \& !1'"'"'b0 \&/' $(@D)/rtl/tse_in.sv
	@! cmp -s $(SPEED_SRC)/rtl/tse_in.sv $(@D)/rtl/tse_in.sv || { echo "FAIL ready_without_start: the ev_ready register was not found"; exit 1; }
	@sed 's|^$(SPEED_SRC)/rtl/|$(@D)/rtl/|' $(SPEED_TEST_LIST) > $@

speed-bist-march: $(SPEED_SRC)/.patched $(SPEED_TEST_FILES)
	@mkdir -p $(SPEED_TESTS)
	@$(speed_bist_march)

speed-bist-sequence: $(SPEED_SRC)/.patched $(SPEED_TEST_FILES)
	@mkdir -p $(SPEED_TESTS)
	@$(speed_bist_sequence)

speed-bist-stall: $(SPEED_SRC)/.patched $(SPEED_TEST_FILES)
	@mkdir -p $(SPEED_TESTS)
	@$(speed_bist_stall)

speed-bist-broken: $(SPEED_BROKEN_LISTS) $(SPEED_TEST_FILES)
	@failed=0; $(speed_bist_broken); exit $$failed

# the three tests on the grade's RTL, then the broken inputs; every run goes on after a miss
speed-bist-test: $(SPEED_SRC)/.patched $(SPEED_BROKEN_LISTS) $(SPEED_TEST_FILES)
	@mkdir -p $(SPEED_TESTS); failed=0; \
	{ $(speed_bist_march); } || failed=1; \
	{ $(speed_bist_sequence); } || failed=1; \
	{ $(speed_bist_stall); } || failed=1; \
	$(speed_bist_broken); \
	[ $$failed = 0 ] && echo "PASS speed bist tests" || echo "FAIL speed bist tests"; exit $$failed
