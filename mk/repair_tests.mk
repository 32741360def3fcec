# Release 1.7 testbench runs: every bench run of both grades' repaired tops,
# the tests of the repairs on the 1.6 RTL, where each must fail, the updated
# dispatch check on the 1.6 dispatcher, the model's tests and the case files.
# The bench is built and run as in mk/feat_tests.mk.
REPAIR_TESTS = build/repair_tests
REPAIR_RATE_GOAL_$(REPAIR) = 125.00
REPAIR_RATE_GOAL_$(REPAIR175) = 140.00

# the 1.6 top of each grade, whose RTL is that of 1.5
REPAIR_OLD_$(REPAIR) = $(FEAT)
REPAIR_OLD_$(REPAIR175) = $(FEAT175)

# The bench runs of each repaired top are those of its design description,
# where sign-off takes them, and they must include every test of the repairs.
REPAIR_DESIGNS ?= designs
repair_bench_runs = $(shell python3 -c 'import json; print(" ".join("@".join(p.split()) for p in json.load(open("$(REPAIR_DESIGNS)/$(1).json"))["bench"]["plusargs"]))')

# The tests of faults 1, 2, 3 and 5, and an error that each must report on
# the 1.6 RTL: a partition's STATUS or SIGNATURE changed by the CONTROL write,
# features held past the bound, the response word of the frame dropped in
# the reset, and ring_dout after a short frame.
REPAIR_NEW_TESTS = control_write control_broadcast time_lanes ring_reset_response ring_short_frames
REPAIR_OLD_ERROR_control_write = read target 2 address 8[567] data 0000: read [0-9a-f]{4}, expected
REPAIR_OLD_ERROR_control_broadcast = read target [0-3] address 8[567] data 0000: read [0-9a-f]{4}, expected
REPAIR_OLD_ERROR_time_lanes = expected beats not received [0-9]+ cycles after the beat was taken
REPAIR_OLD_ERROR_ring_reset_response = response word [0-9a-f]{5} after the release, expected 10000
REPAIR_OLD_ERROR_ring_short_frames = -bit frame: ring_dout high
# and the dispatch check's own error, which must come first in the hot-pixel
# case whose masked events in lane 1 change bits 14:10 of the time
REPAIR_OLD_ERROR_mask_time = dispatch:

.PHONY: repair-bench repair-old-test repair-dispatch-check repair-model-test repair-check-cases \
	$(foreach level,$(REPAIR_LEVELS),repair-bench-$(level))

# the bench of each 1.7 grade, built from its patched sources
define repair_bench_rule
build/$(1)/bench/obj/tse_top_tb: build/$(1)/src/.patched
	$$(call feat_build,build/$(1)/src,build/$(1)/src/rtl,build/$(1)/bench)

repair-bench-$(1): build/$(1)/bench/obj/tse_top_tb
	@echo "$(1) at $(REPAIR_PERIOD_$(1)) ns, runs of $(REPAIR_DESIGNS)/$(1).json"; failed=0; \
	runs="$$(call repair_bench_runs,$(1))"; \
	[ -n "$$$$runs" ] || { echo "  FAIL no bench runs in $(REPAIR_DESIGNS)/$(1).json"; failed=1; }; \
	for test in $(REPAIR_NEW_TESTS); do \
	  echo "$$$$runs" | tr ' @,=' '\n\n\n\n' | grep -q -x "$$$$test" || { echo "  FAIL $$$$test is in no bench run"; failed=1; }; \
	done; \
	for run in $$$$runs; do \
	  log=build/$(1)/bench/$$$$(echo $$$$run | tr -c 'a-zA-Z0-9_\n' _).log; \
	  { $$(call feat_run,build/$(1)/bench/obj/tse_top_tb,$$$$(echo $$$$run | tr @ ' '),$(REPAIR_PERIOD_$(1)),$$$$log); } || failed=1; \
	done; \
	log=build/$(1)/bench/_test_workload__cases_build_$(1)_src_tests_cases.log; \
	rate=$$$$(sed -n 's/^FIGURE event_rate_meps //p' $$$$log 2>/dev/null); \
	if [ -n "$$$$rate" ] && awk "BEGIN { exit !($$$$rate >= $(REPAIR_RATE_GOAL_$(1))) }"; then \
	  echo "  event rate $$$$rate Mevent/s with feat_ready held high, goal at least $(REPAIR_RATE_GOAL_$(1))"; \
	else \
	  echo "  FAIL event rate $$$${rate:-missing} Mevent/s with feat_ready held high, goal at least $(REPAIR_RATE_GOAL_$(1))"; failed=1; \
	fi; \
	exit $$$$failed

# the 1.7 testbench and case files on the grade's 1.6 RTL
$(REPAIR_TESTS)/old_$(1)/obj/tse_top_tb: build/$(1)/src/.patched build/$(REPAIR_OLD_$(1))/src/.patched
	$$(call feat_build,build/$(1)/src,build/$(REPAIR_OLD_$(1))/src/rtl,$(REPAIR_TESTS)/old_$(1))
endef
$(foreach level,$(REPAIR_LEVELS),$(eval $(call repair_bench_rule,$(level))))

# every run of both grades, and the event rate of each workload run
repair-bench: $(foreach level,$(REPAIR_LEVELS),build/$(level)/bench/obj/tse_top_tb)
	@failed=0; \
	for level in $(REPAIR_LEVELS); do \
	  $(MAKE) --no-print-directory repair-bench-$$level || failed=1; \
	done; \
	[ $$failed = 0 ] && echo "PASS repair bench" || echo "FAIL repair bench"; exit $$failed

# A run that must fail: binary, test, period, cases, log. It passes only when
# the bench ends with BENCH FAIL and an error matches the test's pattern, and
# prints that error. A crash or a time-out fails.
define repair_fail_run
start=$$(date +%s); \
timeout $(FEAT_TEST_TIMEOUT) $(1) +test=$(2) +cases=$(4) +period_ns=$(3) > $(5) 2>&1; status=$$?; \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(5) | tail -1); \
error=$$(grep -E '^ERROR at [0-9.]+ ns: .*($(REPAIR_OLD_ERROR_$(2)))' $(5) | head -1 | cut -c1-200); \
if [ $$status -eq 0 ] && [ "$${verdict#BENCH FAIL}" != "$$verdict" ] && [ -n "$$error" ]; then \
  echo "  $(2): failed as it must ($$(($$(date +%s) - start)) s), $$error"; \
else \
  echo "  $(2): FAIL, expected an error matching '$(REPAIR_OLD_ERROR_$(2))', got $${verdict:-no verdict}, exit $$status (log $(5))"; false; \
fi
endef

# Each test of a repair on the 1.6 RTL of both grades, where it must fail.
# Every run goes on after a miss.
repair-old-test: $(foreach level,$(REPAIR_LEVELS),$(REPAIR_TESTS)/old_$(level)/obj/tse_top_tb)
	@failed=0; \
	for level in $(REPAIR_LEVELS); do \
	  period=$(REPAIR_PERIOD_$(REPAIR)); [ $$level = $(REPAIR175) ] && period=$(REPAIR_PERIOD_$(REPAIR175)); \
	  echo "1.6 RTL with the 1.7 testbench, $$level at $$period ns, each test must fail"; \
	  $(foreach test,$(REPAIR_NEW_TESTS),{ $(call repair_fail_run,$(REPAIR_TESTS)/old_$$level/obj/tse_top_tb,$(test),$$period,build/$$level/src/tests/cases,$(REPAIR_TESTS)/old_$$level/$(test).log); } || failed=1;) \
	done; \
	[ $$failed = 0 ] && echo "PASS repair old test" || echo "FAIL repair old test"; exit $$failed

# The dispatch check on the 1.6 dispatcher, which sends no time entry ahead
# of lane 1.
repair-dispatch-check: $(foreach level,$(REPAIR_LEVELS),$(REPAIR_TESTS)/old_$(level)/obj/tse_top_tb)
	@failed=0; \
	for level in $(REPAIR_LEVELS); do \
	  period=$(REPAIR_PERIOD_$(REPAIR)); [ $$level = $(REPAIR175) ] && period=$(REPAIR_PERIOD_$(REPAIR175)); \
	  echo "dispatch check on the 1.6 RTL, $$level at $$period ns"; \
	  log=$(REPAIR_TESTS)/old_$$level/mask_time.log; \
	  { $(call repair_fail_run,$(REPAIR_TESTS)/old_$$level/obj/tse_top_tb,mask_time,$$period,build/$$level/src/tests/cases,$$log); } || failed=1; \
	  first=$$(sed -n 's/^BENCH FAIL [0-9]* errors, first: //p' $$log); \
	  [ "$${first#dispatch: }" != "$$first" ] || { echo "  FAIL, the first error is not the dispatch check's: $$first"; failed=1; }; \
	done; \
	[ $$failed = 0 ] && echo "PASS repair dispatch check" || echo "FAIL repair dispatch check"; exit $$failed

# The patched model's tests at both grades, and the same tests on the 1.6
# model, where those of REVISION, the time entries and the beats that test
# mode admits must fail.
repair-model-test: $(foreach level,$(REPAIR_LEVELS),build/$(level)/src/.patched) build/$(FEAT)/src/.patched
	@for level in $(REPAIR_LEVELS); do \
	  result=$$(cd build/$$level/src && python3 model/test_model.py 2>&1) || { echo "$$result" | tail -20; exit 1; }; \
	  echo "$$level: $$(echo "$$result" | tail -1)"; \
	done
	@rm -rf $(REPAIR_TESTS)/old_model && mkdir -p $(REPAIR_TESTS)/old_model/model
	@cp -r build/$(FEAT)/src/rtl $(REPAIR_TESTS)/old_model/
	@cp build/$(FEAT)/src/model/tse_model.py build/$(REPAIR)/src/model/test_model.py $(REPAIR_TESTS)/old_model/model/
	@result=$$(cd $(REPAIR_TESTS)/old_model && python3 model/test_model.py 2>&1); status=$$?; \
	missed=$$(echo "$$result" | grep -E '^FAIL test_(time_entries|test_mode_masked_beats|mask_registers)' | wc -l); \
	echo "$$result" | grep -E '^FAIL' | sed 's/^/  1.6 model: /'; \
	if [ $$status -ne 0 ] && [ $$missed -eq 3 ]; then \
	  echo "PASS repair model test: the tests pass on the 1.7 model and fail on the 1.6 model"; \
	else \
	  echo "FAIL repair model test: the 1.6 model gave exit $$status with $$missed of the 3 expected misses"; exit 1; \
	fi

repair-check-cases: $(foreach level,$(REPAIR_LEVELS),build/$(level)/src/.patched)
	@for level in $(REPAIR_LEVELS); do \
	  rm -rf $(REPAIR_TESTS)/cases_$$level && mkdir -p $(REPAIR_TESTS)/cases_$$level; \
	  python3 build/$$level/src/model/make_cases.py --out $(REPAIR_TESTS)/cases_$$level > /dev/null || exit 1; \
	  diff -r -q build/$$level/src/tests/cases $(REPAIR_TESTS)/cases_$$level || exit 1; \
	  echo "$$level: case files as the patched generator writes them"; \
	done
