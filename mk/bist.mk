# The partition's BIST entry rule across resets, with the assertion active:
# a start from random register values in each phase of its BIST controller,
# as sign-off's gate-level runs start, and a reset in the same phase of the
# clearing and of a BIST. Each phase runs from three random starts and from
# all ones.
BIST_BUILD = build/bist
BIST_PHASES = 0 1 2 3 4 5 6
BIST_STARTS = 1 2 3 ones

.PHONY: bist-resets

$(BIST_BUILD)/obj/stripe_bist_reset_tb: $(call rtl_files,tse_stripe) tests/bist/stripe_bist_reset_tb.sv
	mkdir -p $(BIST_BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ENUMVALUE -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --top-module stripe_bist_reset_tb -Mdir $(BIST_BUILD)/obj -o stripe_bist_reset_tb \
	  $(call rtl_files,tse_stripe) $(KIT_MODELS) tests/bist/stripe_bist_reset_tb.sv > $(BIST_BUILD)/build.log 2>&1 \
	  || (tail -20 $(BIST_BUILD)/build.log; exit 1)

bist-resets: $(BIST_BUILD)/obj/stripe_bist_reset_tb
	@failed=0; for phase in $(BIST_PHASES); do for start in $(BIST_STARTS); do \
	  if [ $$start = ones ]; then random=+verilator+rand+reset+1; else random="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	  log=$(BIST_BUILD)/phase$$phase.$$start.log; \
	  timeout 120 $< +phase=$$phase $$random > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || { failed=1; verdict="$${verdict:-BENCH FAIL no verdict, exit $$status}"; }; \
	  echo "phase $$phase, start $$start: $$verdict, $$(grep -E '^phase ' $$log | sed 's/^phase [A-Z]*: //')"; \
	done; done; exit $$failed
