# Release 1.5 testbench runs: every bench run of both grades at RTL, the
# waiting consumer against the 1.3, 1.4 and 1.5 RTL, broken copies of the 1.5
# output stage that the checks must fail, and the waiting consumer on a final
# netlist.
FEAT_TESTS = build/feat_tests
FEAT_TEST_TIMEOUT ?= 300
FEAT_RATE_GOAL_$(FEAT) = 125.00
FEAT_RATE_GOAL_$(FEAT175) = 140.00
FEAT_G3_RUNS = ready_after_valid ready_after_valid_bist ready_after_valid_reset
FEAT_DEADLOCK = BENCH FAIL 1 errors, first: deadlock:

.PHONY: feat-bench feat-g3-test feat-broken feat-gate-wait feat-model-test feat-check-cases \
	$(foreach level,$(FEAT_LEVELS),feat-bench-$(level))

# the patched model's tests, and the case files against a fresh run of the
# patched generator, at both grades
feat-model-test: $(foreach level,$(FEAT_LEVELS),build/$(level)/src/.patched)
	@for level in $(FEAT_LEVELS); do \
	  result=$$(cd build/$$level/src && python3 model/test_model.py 2>&1) || { echo "$$result" | tail -20; exit 1; }; \
	  echo "$$level: $$(echo "$$result" | tail -1)"; \
	done

feat-check-cases: $(foreach level,$(FEAT_LEVELS),build/$(level)/src/.patched)
	@for level in $(FEAT_LEVELS); do \
	  rm -rf $(FEAT_TESTS)/cases_$$level && mkdir -p $(FEAT_TESTS)/cases_$$level; \
	  python3 build/$$level/src/model/make_cases.py --out $(FEAT_TESTS)/cases_$$level > /dev/null || exit 1; \
	  diff -r -q build/$$level/src/tests/cases $(FEAT_TESTS)/cases_$$level || exit 1; \
	  echo "$$level: case files as the patched generator writes them"; \
	done

# bench runs of a design file, one word each
feat_bench_runs = $(shell python3 -c 'import json; print(" ".join("@".join(p.split()) for p in json.load(open("designs/$(1).json"))["bench"]["plusargs"]))')

# The testbench in the simulator's two-state build: sources folder of the
# testbench, folder of the RTL, build folder.
define feat_build
mkdir -p $(3)
sed 's|^rtl/|$(2)/|; s|^tb/|$(1)/tb/|' $(1)/tb/files.f > $(3)/files.f
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module tse_top_tb \
  -f $(3)/files.f -Mdir $(3)/obj -o tse_top_tb > $(3)/build.log 2>&1 || (tail -20 $(3)/build.log; exit 1)
endef

# One run into its log: binary, plusargs, period, log. It prints the verdict
# and the time, and leaves the verdict in $verdict. It passes only on exit 0
# with BENCH PASS as the one verdict, so a crash, a time-out or a missing
# verdict fails.
define feat_run
start=$$(date +%s); \
timeout $(FEAT_TEST_TIMEOUT) $(1) $(2) +period_ns=$(3) > $(4) 2>&1; status=$$?; \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(4) | tail -1); \
[ -n "$$verdict" ] || verdict="BENCH FAIL no verdict, exit $$status"; \
[ $$status -eq 0 ] || verdict="$$verdict, exit $$status"; \
echo "  $(2): $$verdict ($$(($$(date +%s) - start)) s)"; \
[ "$$verdict" = "BENCH PASS" ] && [ $$(grep -c -E '^BENCH (PASS|FAIL)' $(4)) -eq 1 ]
endef

# The same where a deadlock must end the run: it passes only when the first
# and only error is the deadlock, and prints the cycle that detected it.
define feat_deadlock_run
start=$$(date +%s); \
timeout $(FEAT_TEST_TIMEOUT) $(1) $(2) +period_ns=$(3) > $(4) 2>&1; status=$$?; \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(4) | tail -1); \
detected=$$(sed -n 's/.*deadlock: .* detected at clk cycle \([0-9]*\).*/\1/p' $(4) | head -1); \
bound=$$(sed -n 's/.*deadlock: no feature beat for \([0-9]*\) cycles.*/\1/p' $(4) | head -1); \
if [ $$status -eq 0 ] && [ "$${verdict#$(FEAT_DEADLOCK)}" != "$$verdict" ] && [ -n "$$detected" ] && [ -n "$$bound" ]; then \
  echo "  $(2): deadlock detected at clk cycle $$detected, a beat waiting with ev_ready low and no feature beat since cycle $$((detected - bound)), as it must ($$(($$(date +%s) - start)) s)"; \
else \
  echo "  $(2): FAIL, expected the deadlock, got $${verdict:-no verdict}, exit $$status (log $(4))"; false; \
fi
endef

# the bench of each 1.5 grade, built from its patched sources
define feat_bench_rule
build/$(1)/bench/obj/tse_top_tb: build/$(1)/src/.patched
	$$(call feat_build,build/$(1)/src,build/$(1)/src/rtl,build/$(1)/bench)

feat-bench-$(1): build/$(1)/bench/obj/tse_top_tb
	@echo "$(1) at $(FEAT_PERIOD_$(1)) ns"; failed=0; \
	for run in $$(call feat_bench_runs,$(1)); do \
	  log=build/$(1)/bench/$$$$(echo $$$$run | tr -c 'a-zA-Z0-9_\n' _).log; \
	  { $$(call feat_run,build/$(1)/bench/obj/tse_top_tb,$$$$(echo $$$$run | tr @ ' '),$(FEAT_PERIOD_$(1)),$$$$log); } || failed=1; \
	done; \
	log=build/$(1)/bench/_test_workload__cases_build_$(1)_src_tests_cases.log; \
	rate=$$$$(sed -n 's/^FIGURE event_rate_meps //p' $$$$log 2>/dev/null); \
	if [ -n "$$$$rate" ] && awk "BEGIN { exit !($$$$rate >= $(FEAT_RATE_GOAL_$(1))) }"; then \
	  echo "  event rate $$$$rate Mevent/s with feat_ready held high, goal at least $(FEAT_RATE_GOAL_$(1))"; \
	else \
	  echo "  FAIL event rate $$$${rate:-missing} Mevent/s with feat_ready held high, goal at least $(FEAT_RATE_GOAL_$(1))"; failed=1; \
	fi; \
	exit $$$$failed
endef
$(foreach level,$(FEAT_LEVELS),$(eval $(call feat_bench_rule,$(level))))

# every run of both grades, and the event rate of each workload run
feat-bench: $(foreach level,$(FEAT_LEVELS),build/$(level)/bench/obj/tse_top_tb)
	@failed=0; \
	for level in $(FEAT_LEVELS); do \
	  $(MAKE) --no-print-directory feat-bench-$$level || failed=1; \
	done; \
	[ $$failed = 0 ] && echo "PASS feat bench" || echo "FAIL feat bench"; exit $$failed

# The 1.5 testbench on the 1.3 and 1.4 RTL, whose output stage loads only
# while feat_ready is high. The case files of these runs read no REVISION.
$(FEAT_TESTS)/g3_$(STALL)/obj/tse_top_tb: $(STALL_SRC)/.patched build/$(FEAT)/src/.patched
	$(call feat_build,build/$(FEAT)/src,$(STALL_SRC)/rtl,$(FEAT_TESTS)/g3_$(STALL))

$(FEAT_TESTS)/g3_$(SPEED)/obj/tse_top_tb: $(SPEED_SRC)/.patched build/$(FEAT175)/src/.patched
	$(call feat_build,build/$(FEAT175)/src,$(SPEED_SRC)/rtl,$(FEAT_TESTS)/g3_$(SPEED))

FEAT_G3_BINARIES = $(FEAT_TESTS)/g3_$(STALL)/obj/tse_top_tb $(FEAT_TESTS)/g3_$(SPEED)/obj/tse_top_tb \
	$(foreach level,$(FEAT_LEVELS),build/$(level)/bench/obj/tse_top_tb)

# The waiting consumer: a deadlock on the 1.3 and 1.4 RTL, every feature on
# the 1.5 RTL of both grades. Every run goes on after a miss.
feat-g3-test: $(FEAT_G3_BINARIES)
	@mkdir -p $(FEAT_TESTS)/g3; failed=0; \
	echo "1.3 RTL at 6.4 ns, must deadlock"; \
	for run in $(FEAT_G3_RUNS); do \
	  { $(call feat_deadlock_run,$(FEAT_TESTS)/g3_$(STALL)/obj/tse_top_tb,+test=$$run +cases=build/$(FEAT)/src/tests/cases,6.4,$(FEAT_TESTS)/g3/$(STALL)_$$run.log); } || failed=1; \
	done; \
	echo "1.4 RTL at 5.714 ns, must deadlock"; \
	for run in $(FEAT_G3_RUNS); do \
	  { $(call feat_deadlock_run,$(FEAT_TESTS)/g3_$(SPEED)/obj/tse_top_tb,+test=$$run +cases=build/$(FEAT175)/src/tests/cases,5.714,$(FEAT_TESTS)/g3/$(SPEED)_$$run.log); } || failed=1; \
	done; \
	for level in $(FEAT_LEVELS); do \
	  period=6.4; [ $$level = $(FEAT175) ] && period=5.714; \
	  echo "1.5 RTL $$level at $$period ns, must pass"; \
	  for run in $(FEAT_G3_RUNS); do \
	    { $(call feat_run,build/$$level/bench/obj/tse_top_tb,+test=$$run +cases=build/$$level/src/tests/cases,$$period,$(FEAT_TESTS)/g3/$${level}_$$run.log); } || failed=1; \
	  done; \
	done; \
	[ $$failed = 0 ] && echo "PASS feat g3 test" || echo "FAIL feat g3 test"; exit $$failed

# Broken copies of the 1.5 output stage at 156.25 MHz: data and last loaded
# while a beat waits, feat_valid withdrawn while feat_ready is low, the skid's
# ready_seen left on feat_ready, and the load taken from feat_valid one cycle
# late. Each sed must change its file.
FEAT_BROKEN = data_under_hold valid_withdrawn skid_on_ready load_late
FEAT_BROKEN_SED_data_under_hold = s/end else if (load & offer_valid) begin/end else if (offer_valid) begin/
FEAT_BROKEN_SED_valid_withdrawn = s/end else if (load) begin/end else if (load || !offer_valid) begin/
FEAT_BROKEN_SED_skid_on_ready = s/ready_seen <= load;/ready_seen <= feat_ready;/
FEAT_BROKEN_SED_load_late = s/assign load = feat_ready || !feat_valid;/logic valid_late;\n  always_ff @(posedge clk) valid_late <= feat_valid;\n  assign load = feat_ready || !valid_late;/

define feat_broken_rule
$(FEAT_TESTS)/$(1)/obj/tse_top_tb: build/$(FEAT)/src/.patched
	rm -rf $(FEAT_TESTS)/$(1)
	mkdir -p $(FEAT_TESTS)/$(1)
	cp -r build/$(FEAT)/src/rtl $(FEAT_TESTS)/$(1)/rtl
	sed -i '$$(FEAT_BROKEN_SED_$(1))' $(FEAT_TESTS)/$(1)/rtl/tse_feat_merge.sv
	! cmp -s build/$(FEAT)/src/rtl/tse_feat_merge.sv $(FEAT_TESTS)/$(1)/rtl/tse_feat_merge.sv || { echo "FAIL $(1): the line to break was not found"; exit 1; }
	$$(call feat_build,build/$(FEAT)/src,$(FEAT_TESTS)/$(1)/rtl,$(FEAT_TESTS)/$(1))
endef
$(foreach copy,$(FEAT_BROKEN),$(eval $(call feat_broken_rule,$(copy))))

# A broken copy's run passes only when it fails with the error that it stands
# for first: copy, test, pattern of the first error.
define feat_broken_run
timeout $(FEAT_TEST_TIMEOUT) $(FEAT_TESTS)/$(1)/obj/tse_top_tb +test=$(2) +cases=build/$(FEAT)/src/tests/cases +period_ns=6.4 \
  > $(FEAT_TESTS)/$(1)/$(2).log 2>&1; status=$$?; \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(FEAT_TESTS)/$(1)/$(2).log | tail -1); \
if [ $$status -eq 0 ] && echo "$$verdict" | grep -q -E '^BENCH FAIL [0-9]+ errors, first: ($(3))'; then \
  echo "  $(1), +test=$(2): failed as it must, $$(grep -m1 '^ERROR' $(FEAT_TESTS)/$(1)/$(2).log | cut -c1-220)"; \
else \
  echo "  $(1), +test=$(2): FAIL, the broken copy gave $${verdict:-no verdict}, exit $$status (log $(FEAT_TESTS)/$(1)/$(2).log)"; false; \
fi
endef

FEAT_HOLD_ERROR = feature output changed while feat_valid was high and feat_ready low
FEAT_MODEL_ERROR = stripe [0-3] beat|unexpected feature beat
feat-broken: $(foreach copy,$(FEAT_BROKEN),$(FEAT_TESTS)/$(copy)/obj/tse_top_tb)
	@failed=0; \
	{ $(call feat_broken_run,data_under_hold,ready_held_low_reset,$(FEAT_HOLD_ERROR)); } || failed=1; \
	{ $(call feat_broken_run,data_under_hold,backpressure,$(FEAT_HOLD_ERROR)); } || failed=1; \
	{ $(call feat_broken_run,valid_withdrawn,ready_after_valid_bist,$(FEAT_HOLD_ERROR)); } || failed=1; \
	{ $(call feat_broken_run,valid_withdrawn,backpressure,$(FEAT_HOLD_ERROR)); } || failed=1; \
	{ $(call feat_broken_run,skid_on_ready,ready_after_valid_bist,$(FEAT_MODEL_ERROR)); } || failed=1; \
	{ $(call feat_broken_run,skid_on_ready,ready_held_low_bist,$(FEAT_MODEL_ERROR)); } || failed=1; \
	{ $(call feat_broken_run,load_late,ready_drop_at_rise_bist,$(FEAT_HOLD_ERROR)|$(FEAT_MODEL_ERROR)); } || failed=1; \
	[ $$failed = 0 ] && echo "PASS feat broken copies" || echo "FAIL feat broken copies"; exit $$failed

# The waiting consumer with the workload on a final netlist, the top's with its
# four partitions bound to the partition's netlist. FEAT_GATE_EXPECT is pass
# for a 1.5 netlist and deadlock for an earlier one.
FEAT_GATE_EXPECT ?= pass
FEAT_GATE_PERIOD ?= 6.4
FEAT_GATE_SOURCES ?= build/$(FEAT)/src
FEAT_GATE_TEST ?= ready_after_valid
FEAT_GATE_TIMEOUT ?= 1800
feat-gate-wait: $(FEAT_GATE_SOURCES)/.patched
	@mkdir -p $(FEAT_TESTS)/gate
	@$(call netlists_present,$(STRIPE_NETLIST) $(TOP_NETLIST))
	@echo "$(FEAT_GATE_TEST) on $(TOP_NETLIST) at $(FEAT_GATE_PERIOD) ns, expected: $(FEAT_GATE_EXPECT)"; \
	start=$$(date +%s); \
	timeout $(FEAT_GATE_TIMEOUT) $(call simulate_netlist,$(TOP_NETLIST) $(STRIPE_NETLIST) $(FEAT_GATE_SOURCES)/tb/tse_top_tb.sv \
	  +test=$(FEAT_GATE_TEST) +cases=$(FEAT_GATE_SOURCES)/tests/cases +period_ns=$(FEAT_GATE_PERIOD),tse_top_tb) \
	  > $(FEAT_TESTS)/gate/$(FEAT_GATE_TEST).log 2>&1; status=$$?; \
	log=$(FEAT_TESTS)/gate/$(FEAT_GATE_TEST).log; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	grep -E '^run .*(consumer|beats in)' $$log | sed 's/^/  /'; \
	echo "  $${verdict:-no verdict}, exit $$status ($$(($$(date +%s) - start)) s, log $$log)"; \
	if [ "$(FEAT_GATE_EXPECT)" = deadlock ]; then \
	  [ $$status -eq 0 ] && [ "$${verdict#$(FEAT_DEADLOCK)}" != "$$verdict" ] && echo "PASS feat gate wait: deadlock as expected" \
	    || { echo "FAIL feat gate wait: expected the deadlock"; exit 1; }; \
	else \
	  [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && echo "PASS feat gate wait" || { echo "FAIL feat gate wait"; exit 1; }; \
	fi
