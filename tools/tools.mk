# Tool commands

# Synthesis
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
LAYOUT = laypnr -exit

# Equivalence
EQUIVALENCE_JOB = bash tools/eqcheck_job.sh
EQUIVALENCE = eqcheck --config
RELEASE_EQUIVALENCE = bash tools/eqcheck_release.sh

# Options of the place and route tool that the flow's scripts take through a hook
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Coupled extraction and the crosstalk window model of the place and route tool
export CROSSTALK_HOOKS := tools/crosstalk.tcl

# Simulation
SIMULATE = poppy sim --timescale 1ns/1ps --threads $(THREADS)
SIMULATE_NETLIST = $(SIMULATE) -nospecify

# Top-level bench on the RTL with the internal checks bound in
# Registers start at 0, because the bench asserts tx_rst_n only after a few cycles and the RTL's
# assertions read their reset leaves before that.
BENCH_CHECKS = $(SIMULATE) --x-initial 0 --top $(BENCH_TOP) -DTOP_MODULE=$(TOP) -I tb -f $(RTL_LIST) $(RTL_CELL_MODELS) \
	$(SRAM_MODELS) $(BENCH_FILES) $(BENCH_CHECKS_FILE)

# Unit bench, given its top module and its file list
UNIT_BENCH = $(SIMULATE) --top $(1) -f $(2)

# Four-state reset check, on the RTL and on the synthesized netlist
XCHECK_RTL = $(SIMULATE) --top xcheck_tb -DTOP_MODULE=$(TOP) -f $(RTL_LIST) $(RTL_CELL_MODELS) $(SRAM_MODELS) tb/xcheck_tb.sv
XCHECK_NETLIST = $(SIMULATE_NETLIST) --top xcheck_tb -DTOP_MODULE=$(TOP) $(CELL_MODELS) $(SRAM_MODELS) $(XCHECK_NETLIST_FILE) \
	tb/xcheck_tb.sv

# Gate-level simulation of the power runs
POWER_SIMULATOR = bash tools/power_sim.sh

# Scan shift flush, built from Verilator's options
SCAN_SIMULATOR = poppy verilate
