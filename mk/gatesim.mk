# gate-level checks on the final netlists of both levels, the top's with its
# four partitions bound to the partition's netlist
STRIPE_NETLIST ?= build/tse_stripe/results/ihp-sg13g2/tse_stripe/base/6_final.v
TOP_NETLIST ?= build/tse_top/results/ihp-sg13g2/tse_top/base/6_final.v
# connection tables of the spares that a metal-only change uses in each netlist
STRIPE_USED ?=
TOP_USED ?=
GATE_BUILD = build/gate
GATE_TIMEOUT ?= 300
GATE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tse_top.json"))["files"]))')

.PHONY: gatesim scan-shift bist-netlist reset-unknown gatesim-faults gatesim-placed-netlists

gatesim: scan-shift bist-netlist reset-unknown

# Runs one simulation into its log: command, log, name. It passes only on exit
# 0 with BENCH PASS as the last verdict, so a crash, a time-out or a missing
# verdict fails.
define gate_run
timeout $(GATE_TIMEOUT) $(1) > $(2) 2>&1; status=$$?; \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -1); \
echo "$(3): $${verdict:-BENCH FAIL no verdict, exit $$status} (log $(2))"; \
[ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]
endef

define netlists_present
for netlist in $(1); do \
  [ -s $$netlist ] || { echo "FAIL netlist $$netlist is missing"; exit 1; }; \
done
endef

# scan shift through every chain: the partition's three alone, then all 16 of
# the top, with lengths and polarities traced from the netlists
scan-shift:
	@mkdir -p $(GATE_BUILD)/scan
	@$(call netlists_present,$(STRIPE_NETLIST) $(TOP_NETLIST))
	@python3 scripts/scan_chains.py --top tse_stripe --plusargs $(GATE_BUILD)/scan/stripe_chains.f \
	  $(if $(STRIPE_USED),--used $(STRIPE_USED)) $(STRIPE_NETLIST) > $(GATE_BUILD)/scan/stripe_chains.txt 2>&1; status=$$?; cat $(GATE_BUILD)/scan/stripe_chains.txt; \
	[ $$status -eq 0 ] || { echo "scan-shift tse_stripe: FAIL chain trace"; exit 1; }
	@$(call gate_run,$(call simulate_netlist,$(STRIPE_NETLIST) tests/gate/stripe_scan_tb.sv \
	  -f $(GATE_BUILD)/scan/stripe_chains.f,stripe_scan_tb),$(GATE_BUILD)/scan/stripe.log,scan-shift tse_stripe)
	@python3 scripts/scan_chains.py --top tse_top --plusargs $(GATE_BUILD)/scan/top_chains.f \
	  $(if $(TOP_USED),--used $(TOP_USED)) $(TOP_NETLIST) $(STRIPE_NETLIST) > $(GATE_BUILD)/scan/top_chains.txt 2>&1; status=$$?; cat $(GATE_BUILD)/scan/top_chains.txt; \
	[ $$status -eq 0 ] || { echo "scan-shift tse_top: FAIL chain trace"; exit 1; }
	@$(call gate_run,$(call simulate_netlist,$(TOP_NETLIST) $(STRIPE_NETLIST) tests/gate/top_scan_tb.sv \
	  -f $(GATE_BUILD)/scan/top_chains.f,top_scan_tb),$(GATE_BUILD)/scan/top.log,scan-shift tse_top)

# BIST of all 30 macros through the ring, combined signature against the model's
bist-netlist:
	@mkdir -p $(GATE_BUILD)/bist
	@$(call netlists_present,$(STRIPE_NETLIST) $(TOP_NETLIST))
	@$(call gate_run,$(call simulate_netlist,$(TOP_NETLIST) $(STRIPE_NETLIST) tests/gate/top_bist_tb.sv,top_bist_tb),$(GATE_BUILD)/bist/top.log,bist-netlist)

# four-state runs in which no control output may be unknown after reset, on
# both netlists and on the RTL; every run is made before the verdict
reset-unknown:
	@mkdir -p $(GATE_BUILD)/reset
	@$(call netlists_present,$(STRIPE_NETLIST) $(TOP_NETLIST))
	@failed=0; \
	{ $(call gate_run,$(call simulate_netlist,$(STRIPE_NETLIST) tests/gate/stripe_reset_tb.sv,stripe_reset_tb),$(GATE_BUILD)/reset/stripe_netlist.log,reset-unknown tse_stripe netlist); } || failed=1; \
	{ $(call gate_run,$(call simulate_netlist,$(TOP_NETLIST) $(STRIPE_NETLIST) tests/gate/top_reset_tb.sv,top_reset_tb),$(GATE_BUILD)/reset/top_netlist.log,reset-unknown tse_top netlist); } || failed=1; \
	{ $(call gate_run,$(call simulate_rtl,$(GATE_RTL) tests/gate/stripe_reset_tb.sv,stripe_reset_tb),$(GATE_BUILD)/reset/stripe_rtl.log,reset-unknown tse_stripe RTL); } || failed=1; \
	{ $(call gate_run,$(call simulate_rtl,$(GATE_RTL) tests/gate/top_reset_tb.sv,top_reset_tb),$(GATE_BUILD)/reset/top_rtl.log,reset-unknown tse_top RTL); } || failed=1; \
	grep -H '^ERROR .* unknown in' $(GATE_BUILD)/reset/*.log || true; \
	exit $$failed

# Each check once more on a netlist with one fault; this passes only when
# every check fails there.
GATE_FAULTS = $(GATE_BUILD)/faults
gatesim-faults:
	@mkdir -p $(GATE_FAULTS)
	@$(call netlists_present,$(STRIPE_NETLIST) $(TOP_NETLIST))
	@python3 scripts/netlist_fault.py $(STRIPE_NETLIST) $(GATE_FAULTS)/stripe_scan_enable.v scan-enable
	@python3 scripts/netlist_fault.py $(STRIPE_NETLIST) $(GATE_FAULTS)/stripe_chain_link.v chain-link
	@python3 scripts/netlist_fault.py $(STRIPE_NETLIST) $(GATE_FAULTS)/stripe_memory_bit.v memory-bit
	@python3 scripts/netlist_fault.py $(STRIPE_NETLIST) $(GATE_FAULTS)/stripe_undriven.v undriven cfg_rvalid
	@python3 scripts/netlist_fault.py $(TOP_NETLIST) $(GATE_FAULTS)/top_undriven.v undriven ev_ready
	@missed=0; \
	for fault in scan_enable chain_link; do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift STRIPE_NETLIST=$(GATE_FAULTS)/stripe_$$fault.v \
	    GATE_BUILD=$(GATE_FAULTS)/$$fault > $(GATE_FAULTS)/scan_$$fault.log 2>&1; then \
	    echo "MISSED scan-shift passed with the $$fault fault"; missed=1; \
	  else echo "scan-shift fails with the $$fault fault: $$(grep -m1 -E 'BENCH FAIL|reaches|FAIL' $(GATE_FAULTS)/scan_$$fault.log)"; fi; \
	done; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bist-netlist STRIPE_NETLIST=$(GATE_FAULTS)/stripe_memory_bit.v \
	  GATE_BUILD=$(GATE_FAULTS)/memory_bit > $(GATE_FAULTS)/bist_memory_bit.log 2>&1; then \
	  echo "MISSED bist-netlist passed with the memory-bit fault"; missed=1; \
	else echo "bist-netlist fails with the memory-bit fault: $$(grep -m1 'signature' $(GATE_FAULTS)/memory_bit/bist/top.log)"; fi; \
	for level in stripe top; do \
	  netlists="STRIPE_NETLIST=$(STRIPE_NETLIST)"; \
	  [ $$level = stripe ] && netlists="STRIPE_NETLIST=$(GATE_FAULTS)/stripe_undriven.v"; \
	  [ $$level = top ] && netlists="$$netlists TOP_NETLIST=$(GATE_FAULTS)/top_undriven.v"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-unknown $$netlists GATE_BUILD=$(GATE_FAULTS)/undriven_$$level > /dev/null 2>&1; \
	  if grep -q -E '^ERROR (cfg_rvalid|ev_ready) unknown' $(GATE_FAULTS)/undriven_$$level/reset/$${level}_netlist.log; then \
	    echo "reset-unknown fails with the undriven fault: $$(grep -m1 -E '^ERROR (cfg_rvalid|ev_ready) unknown' $(GATE_FAULTS)/undriven_$$level/reset/$${level}_netlist.log)"; \
	  else echo "MISSED reset-unknown did not see the undriven output of tse_$$level"; missed=1; fi; \
	done; \
	exit $$missed

# netlists of the placed databases, for runs before the final netlists exist:
# make gatesim STRIPE_NETLIST=build/gate/tse_stripe_placed.v TOP_NETLIST=build/gate/tse_top_placed.v
GATE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
GATE_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GATE_LEFS_tse_stripe = $(GATE_PLATFORM)/lef/sg13g2_tech.lef $(GATE_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(GATE_SRAM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
GATE_LEFS_tse_top = $(GATE_PLATFORM)/lef/sg13g2_tech.lef $(GATE_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(GATE_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/tse_stripe/views/tse_stripe.lef

# The placed DEFs are read as they stand: a prerequisite on them would let make
# rebuild the layout flow.
gatesim-placed-netlists:
	@mkdir -p $(GATE_BUILD)
	@for level in tse_stripe tse_top; do \
	  [ -s build/$$level/placed.def ] || { echo "FAIL build/$$level/placed.def is missing"; exit 1; }; \
	  lefs="$(GATE_LEFS_tse_stripe)"; [ $$level = tse_top ] && lefs="$(GATE_LEFS_tse_top)"; \
	  LEFS="$$lefs" DEF=build/$$level/placed.def NETLIST=$(GATE_BUILD)/$${level}_placed.v \
	    openroad -no_init -no_splash -exit scripts/def_netlist.tcl > $(GATE_BUILD)/$${level}_placed.log 2>&1 \
	    || { tail -20 $(GATE_BUILD)/$${level}_placed.log; exit 1; }; \
	  echo "$(GATE_BUILD)/$${level}_placed.v from build/$$level/placed.def"; \
	done
