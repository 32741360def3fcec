# Release 1.2: the spare cells' own checks on both levels, and the 1.0
# project checks on the 1.2 layouts, each into folders of its own
SPARE_CHECK_LEVELS ?= tse_stripe_spares tse_top_spares
SPARE_CHECKS ?= build/checks-spares
SPARE_GATE_BUILD ?= build/gate-spares
SPARE_PARTITION_VIEWS ?= build/tse_stripe_spares/views

SPARE_NETLIST_tse_stripe_spares ?= build/tse_stripe_spares/results/ihp-sg13g2/tse_stripe/base/6_final.v
SPARE_NETLIST_tse_top_spares ?= build/tse_top_spares/results/ihp-sg13g2/tse_top/base/6_final.v
SPARE_DEF_tse_stripe_spares ?= build/tse_stripe_spares/final.def
SPARE_DEF_tse_top_spares ?= build/tse_top_spares/final.def
SPARE_GDS_tse_top_spares ?= build/tse_top_spares/final.gds
SPARE_LEFS_tse_stripe_spares ?= $(CHECK_LEFS_tse_stripe)
SPARE_LEFS_tse_top_spares ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SPARE_PARTITION_VIEWS)/tse_stripe.lef
SPARE_HOLD_LOGS_tse_stripe_spares ?= $(HOLD_LOGS_tse_stripe) build/tse_stripe_spares/eco.log
SPARE_HOLD_LOGS_tse_top_spares ?= $(HOLD_LOGS_tse_top) $(ECO_DIR)/eco.log build/tse_top_spares/eco.log

# the stage's report, each of whose clusters must be in the layout
SPARE_PLAN_tse_stripe_spares ?= build/tse_stripe_spares/spares.txt
SPARE_PLAN_tse_top_spares ?= build/tse_top_spares/spares.txt

# The 1.5 levels' variables stand in mk/feat_stage.mk; at 156.25 MHz
# their table of used spares holds the 1.3 and 1.5 rows together.
# Release 1.3 changes the 1.2 top in metal alone, on its spares, so it
# keeps their clusters and the 1.2 partition. Its connection table lists
# the spares that it uses; the 1.2 levels have none.
SPARE_NETLIST_tse_top_stall_flag ?= build/tse_top_stall_flag/results/ihp-sg13g2/tse_top/base/6_final.v
SPARE_DEF_tse_top_stall_flag ?= build/tse_top_stall_flag/final.def
SPARE_GDS_tse_top_stall_flag ?= build/tse_top_stall_flag/final.gds
SPARE_LEFS_tse_top_stall_flag ?= $(SPARE_LEFS_tse_top_spares)
SPARE_HOLD_LOGS_tse_top_stall_flag ?= $(SPARE_HOLD_LOGS_tse_top_spares)
SPARE_PLAN_tse_top_stall_flag ?= $(SPARE_PLAN_tse_top_spares)
SPARE_USED_tse_top_stall_flag ?= flow/tse_top_stall_flag/connections.csv

.PHONY: spare-check spare-coverage spares-checks

# Spare gate and register inputs on tie cells, spare registers' clocks on
# the tree, and every other register on a scan chain. The top's chains
# run through the partition's netlist. Where a level has a connection
# table, the pins that it lists must be on its nets, and its used registers
# on a chain.
spare-check:
	@mkdir -p $(SPARE_CHECKS)
	@failed=0; for level in $(SPARE_CHECK_LEVELS); do \
	  case $$level in \
	    tse_stripe_spares) arguments="--top tse_stripe $(SPARE_NETLIST_tse_stripe_spares)"; used="$(SPARE_USED_tse_stripe_spares)";; \
	    tse_top_spares) arguments="--top tse_top $(SPARE_NETLIST_tse_top_spares) $(SPARE_NETLIST_tse_stripe_spares)"; \
	      used="$(SPARE_USED_tse_top_spares)";; \
	    tse_top_stall_flag) arguments="--top tse_top $(SPARE_NETLIST_tse_top_stall_flag) $(SPARE_NETLIST_tse_stripe_spares)"; \
	      used="$(SPARE_USED_tse_top_stall_flag)";; \
	    tse_stripe_175_spares) arguments="--top tse_stripe $(SPARE_NETLIST_tse_stripe_175_spares)"; \
	      used="$(SPARE_USED_tse_stripe_175_spares)";; \
	    tse_top_175_spares) arguments="--top tse_top $(SPARE_NETLIST_tse_top_175_spares) $(SPARE_NETLIST_tse_stripe_175_spares)"; \
	      used="$(SPARE_USED_tse_top_175_spares)";; \
	    tse_top_feat_stage) arguments="--top tse_top $(SPARE_NETLIST_tse_top_feat_stage) $(SPARE_NETLIST_tse_stripe_spares)"; \
	      used="$(FEAT_USED_tse_top_feat_stage)";; \
	    tse_top_175_feat_stage) arguments="--top tse_top $(SPARE_NETLIST_tse_top_175_feat_stage) $(SPARE_NETLIST_tse_stripe_175_spares)"; \
	      used="$(FEAT_USED_tse_top_175_feat_stage)";; \
	    tse_top_repair) arguments="--top tse_top $(SPARE_NETLIST_tse_top_repair) $(SPARE_NETLIST_tse_stripe_fill)"; \
	      used="$(SPARE_USED_tse_top_repair)";; \
	    tse_top_175_repair) arguments="--top tse_top $(SPARE_NETLIST_tse_top_175_repair) $(SPARE_NETLIST_tse_stripe_175_fill)"; \
	      used="$(SPARE_USED_tse_top_175_repair)";; \
	    *) echo "FAIL spare check: no level $$level"; exit 1;; \
	  esac; \
	  ( python3 scripts/spare_check.py --level $$level $${used:+--used $$used} $$arguments > $(SPARE_CHECKS)/spare_check_$$level.log 2>&1; \
	    $(call check_verdict,$(SPARE_CHECKS)/spare_check_$$level.log,spare check $$level,^spare cells|^used spares|^tied inputs|^spare registers|^chains) ) \
	    || failed=1; \
	done; exit $$failed

# clusters, spare cells and their share, and the largest distance from a
# placed cell to its nearest cluster
spare-coverage:
	@mkdir -p $(SPARE_CHECKS)
	@failed=0; for level in $(SPARE_CHECK_LEVELS); do \
	  case $$level in \
	    tse_stripe_spares) def="$(SPARE_DEF_tse_stripe_spares)"; lefs="$(SPARE_LEFS_tse_stripe_spares)"; plan="$(SPARE_PLAN_tse_stripe_spares)"; \
	      used="$(SPARE_USED_tse_stripe_spares)";; \
	    tse_top_spares) def="$(SPARE_DEF_tse_top_spares)"; lefs="$(SPARE_LEFS_tse_top_spares)"; plan="$(SPARE_PLAN_tse_top_spares)"; \
	      used="$(SPARE_USED_tse_top_spares)";; \
	    tse_top_stall_flag) def="$(SPARE_DEF_tse_top_stall_flag)"; lefs="$(SPARE_LEFS_tse_top_stall_flag)"; \
	      plan="$(SPARE_PLAN_tse_top_stall_flag)"; used="$(SPARE_USED_tse_top_stall_flag)";; \
	    tse_stripe_175_spares) def="$(SPARE_DEF_tse_stripe_175_spares)"; lefs="$(SPARE_LEFS_tse_stripe_175_spares)"; \
	      plan="$(SPARE_PLAN_tse_stripe_175_spares)"; used="$(SPARE_USED_tse_stripe_175_spares)";; \
	    tse_top_175_spares) def="$(SPARE_DEF_tse_top_175_spares)"; lefs="$(SPARE_LEFS_tse_top_175_spares)"; \
	      plan="$(SPARE_PLAN_tse_top_175_spares)"; used="$(SPARE_USED_tse_top_175_spares)";; \
	    tse_top_feat_stage) def="$(SPARE_DEF_tse_top_feat_stage)"; lefs="$(SPARE_LEFS_tse_top_feat_stage)"; \
	      plan="$(SPARE_PLAN_tse_top_feat_stage)"; used="$(FEAT_USED_tse_top_feat_stage)";; \
	    tse_top_175_feat_stage) def="$(SPARE_DEF_tse_top_175_feat_stage)"; lefs="$(SPARE_LEFS_tse_top_175_feat_stage)"; \
	      plan="$(SPARE_PLAN_tse_top_175_feat_stage)"; used="$(FEAT_USED_tse_top_175_feat_stage)";; \
	    tse_top_repair) def="$(SPARE_DEF_tse_top_repair)"; lefs="$(SPARE_LEFS_tse_top_repair)"; \
	      plan="$(SPARE_PLAN_tse_top_repair)"; used="$(SPARE_USED_tse_top_repair)";; \
	    tse_top_175_repair) def="$(SPARE_DEF_tse_top_175_repair)"; lefs="$(SPARE_LEFS_tse_top_175_repair)"; \
	      plan="$(SPARE_PLAN_tse_top_175_repair)"; used="$(SPARE_USED_tse_top_175_repair)";; \
	    *) echo "FAIL spare coverage: no level $$level"; exit 1;; \
	  esac; \
	  ( LEVEL=$$level DEF=$$def LEFS="$$lefs" PLAN=$$plan USED="$$used" $(CHECK_OPENROAD) scripts/spare_coverage.tcl \
	      > $(SPARE_CHECKS)/spare_coverage_$$level.log 2>&1; \
	    $(call check_verdict,$(SPARE_CHECKS)/spare_coverage_$$level.log,spare coverage $$level,^spare coverage|^stage report|^FIGURE|^largest) ) \
	    || failed=1; \
	done; exit $$failed

# The 1.0 checks on the 1.2 layouts, against the 1.1 RTL, and the spare
# checks. Every check runs even after an earlier miss. ir-between-levels
# fails until both levels' 1.2 sign-off runs have written their reports.
spares-checks: $(ECO_SRC)/.patched
	@failed=0; \
	$(MAKE) --no-print-directory -k scan-shift bist-netlist reset-unknown STRIPE_NETLIST=$(SPARE_NETLIST_tse_stripe_spares) \
	  TOP_NETLIST=$(SPARE_NETLIST_tse_top_spares) GATE_BUILD=$(SPARE_GATE_BUILD) GATE_RTL="$(call rtl_files,$(ECO))" || failed=1; \
	$(MAKE) --no-print-directory -k hold-buffers tm2-spacing ir-between-levels CHECKS=$(SPARE_CHECKS) \
	  FINAL_DEF_tse_stripe=$(SPARE_DEF_tse_stripe_spares) FINAL_DEF_tse_top=$(SPARE_DEF_tse_top_spares) \
	  FINAL_GDS_tse_top=$(SPARE_GDS_tse_top_spares) CHECK_LEFS_tse_top="$(SPARE_LEFS_tse_top_spares)" \
	  HOLD_LOGS_tse_stripe="$(SPARE_HOLD_LOGS_tse_stripe_spares)" HOLD_LOGS_tse_top="$(SPARE_HOLD_LOGS_tse_top_spares)" \
	  IR_PARTITION_REPORT=build/signoff/tse_stripe_spares/report.json IR_TOP_REPORT=build/signoff/tse_top_spares/report.json \
	  || failed=1; \
	$(MAKE) --no-print-directory flat-timing CHECKS=$(SPARE_CHECKS) FINAL_DEF_tse_stripe=$(SPARE_DEF_tse_stripe_spares) \
	  FINAL_DEF_tse_top=$(SPARE_DEF_tse_top_spares) CHECK_LEFS_tse_top="$(SPARE_LEFS_tse_top_spares)" \
	  FLAT_PARTITION_VIEWS=$(SPARE_PARTITION_VIEWS) || failed=1; \
	$(MAKE) --no-print-directory -k spare-check spare-coverage || failed=1; \
	[ $$failed = 0 ] && echo "PASS spares checks" || echo "FAIL spares checks"; exit $$failed
