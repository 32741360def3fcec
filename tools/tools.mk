SYNTH = gatesyn
PNR = /usr/local/bin/laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck
THREADS ?= 8

# synthesis: TOP, output folder, SDC, then the RTL files
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) -- $(4)

# OpenROAD-flow-scripts with the layout tool in OpenROAD's place; the netlist
# comes from synthesis above, so the flow's own synthesis step only copies it.
# The layout tool's own settings go in before the floorplan, and its repair
# on extracted routes follows detailed routing.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1) FLOW_VARIANT=base \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=build/$(1)/synth.v \
	PRE_FLOORPLAN_TCL=tools/layout_settings.tcl POST_DETAIL_ROUTE_TCL=tools/routed_repair.tcl

# a session of the layout tool on one script, with its environment
pnr_session = $(PNR) -exit -no_splash $(1)

# four-state simulation of one bench run: file list, top, run name, seed
simulate_four_state = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(4) --timescale 1ns/1ps +test=$(3) +period_ns=6.4
