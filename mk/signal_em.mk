# Release 1.6: electromigration screen of every routed signal and clock net
# at 2 C V f, on each configuration's sign-off run (its layout database,
# slow-corner parasitics and virus activity)
SIGNAL_EM ?= build/signal-em
# the configurations that make signoff signs off; those of earlier
# releases are named on the command line where their runs exist
SIGNAL_EM_CONFIGS ?= tse_stripe_fill tse_stripe_175_fill tse_top_repair tse_top_175_repair
SIGNAL_EM_OPENROAD_PYTHON ?= openroad -python -no_splash -exit

.PHONY: signal-em signal-em-broken $(addprefix signal-em-,$(SIGNAL_EM_CONFIGS))

# A configuration passes only on exit 0 with its PASS line; a missing file,
# an unparsed line or a crash ends without one.
define signal_em_run
$(SIGNAL_EM_OPENROAD_PYTHON) scripts/signal_em.py screen --config signoff/$(1).toml --out $(SIGNAL_EM)/$(1).txt \
  > $(SIGNAL_EM)/$(1).log 2>&1; status=$$?; \
grep -E '^(worst|FAIL|PASS|run time)' $(SIGNAL_EM)/$(1).log; \
if [ $$status -ne 0 ] || ! grep -q "^PASS signal em $(1):" $(SIGNAL_EM)/$(1).log; then \
  grep -q '^FAIL' $(SIGNAL_EM)/$(1).log || { tail -20 $(SIGNAL_EM)/$(1).log; echo "FAIL signal em $(1): no verdict, exit $$status"; }; \
  false; \
fi
endef

# every configuration runs, even after a miss
signal-em:
	@mkdir -p $(SIGNAL_EM)
	@failed=0; for config in $(SIGNAL_EM_CONFIGS); do \
	  ( $(call signal_em_run,$$config) ) || failed=1; \
	done; exit $$failed

$(addprefix signal-em-,$(SIGNAL_EM_CONFIGS)): signal-em-%:
	@mkdir -p $(SIGNAL_EM)
	@$(call signal_em_run,$*)

# The screen on a bad input: a copy of the 1.7 top's slow-corner parasitics
# with the clock net of largest use, clknet_5_0_0_clk, raised until its
# driver's single Via1 is over half its limit. At 156.25 MHz half of
# 0.4 mA is reached at 0.2 mA / (2 x 1.32 V x 156.25 MHz) = 0.485 pF. The
# net has 0.277 pF of wire and 0.033 pF of load pins (31.9% of the limit),
# so its wire must reach 0.452 pF, 1.63 times as much. A factor of 2.0
# gives 0.587 pF in all, about 60% of the limit. The target passes only
# when the screen fails on that net's Via1 and on no input fault.
SIGNAL_EM_BROKEN_CONFIG ?= tse_top_repair
SIGNAL_EM_BROKEN_NET ?= clknet_5_0_0_clk
SIGNAL_EM_BROKEN_FACTOR ?= 2.0
signal-em-broken:
	@mkdir -p $(SIGNAL_EM)/broken
	@$(SIGNAL_EM_OPENROAD_PYTHON) scripts/signal_em.py raise --spef build/signoff/$(SIGNAL_EM_BROKEN_CONFIG)/parasitics/slow_1p08V_125C.spef \
	  --net $(SIGNAL_EM_BROKEN_NET) --factor $(SIGNAL_EM_BROKEN_FACTOR) \
	  --out $(SIGNAL_EM)/broken/slow_1p08V_125C.spef > $(SIGNAL_EM)/broken/raise.log 2>&1 \
	  || { cat $(SIGNAL_EM)/broken/raise.log; echo "FAIL signal em broken: no copy of the parasitics"; exit 1; }
	@grep '^$(SIGNAL_EM_BROKEN_NET): ' $(SIGNAL_EM)/broken/raise.log
	@$(SIGNAL_EM_OPENROAD_PYTHON) scripts/signal_em.py screen --config signoff/$(SIGNAL_EM_BROKEN_CONFIG).toml \
	  --spef $(SIGNAL_EM)/broken/slow_1p08V_125C.spef --show $(SIGNAL_EM_BROKEN_NET) \
	  --out $(SIGNAL_EM)/broken/$(SIGNAL_EM_BROKEN_CONFIG).txt > $(SIGNAL_EM)/broken/screen.log 2>&1; status=$$?; \
	grep -E '^(worst clock net|FAIL|PASS)' $(SIGNAL_EM)/broken/screen.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL $(SIGNAL_EM_BROKEN_NET): clock net, .* Via1 1 cut' $(SIGNAL_EM)/broken/screen.log \
	  && grep -Eq '^FAIL signal em $(SIGNAL_EM_BROKEN_CONFIG): [0-9]+ failing of' $(SIGNAL_EM)/broken/screen.log; then \
	  echo "PASS signal em broken: the screen fails on $(SIGNAL_EM_BROKEN_NET) at $(SIGNAL_EM_BROKEN_FACTOR) times its capacitance"; \
	else \
	  echo "FAIL signal em broken: the screen did not fail on $(SIGNAL_EM_BROKEN_NET) as it must (exit $$status)"; exit 1; \
	fi
