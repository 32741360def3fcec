SIMULATOR ?= poppy
GATE_SIM_THREADS ?= 4

# A netlist runs from unknown values with the kit's cell and SRAM models and
# without their path delays and timing checks: bench sources, top. At zero
# delay this simulator still lets a flip-flop behind clock buffers sample the
# value from before the edge. Icarus does not, and loses bits in a chain until
# Q has a delay.
simulate_netlist = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads $(GATE_SIM_THREADS) \
	--build-threads $(GATE_SIM_THREADS) -f tests/gate/cells.f --top $(2) $(1)

# four-state simulation of the RTL with the same models: bench sources, top
simulate_rtl = $(SIMULATOR) sim --timescale 1ns/1ps --threads $(GATE_SIM_THREADS) \
	--build-threads $(GATE_SIM_THREADS) -f tests/gate/cells.f --top $(2) $(1)
