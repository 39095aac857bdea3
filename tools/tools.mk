# Tool commands for the Makefile: synthesis, layout, equivalence and simulation

LAYOUT_THREADS := 4

# synthesis: gatesyn, eight threads, set in the script
SYNTH_CMD = gatesyn tools/synth.tcl

# cell count, timing estimate and clock gates, from the log
SYNTH_SUMMARY = grep -E 'FLOW-040|SEQ-011'

# layout: OpenROAD-flow-scripts, one step at a time, with laypnr in place of
# openroad and the synthesis netlist in place of its own synthesis
LAYOUT_TOOL := /usr/local/bin/laypnr
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk DOA_ROOT=$(CURDIR) \
  WORK_HOME=$(CURDIR)/$(BUILD)/flow FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/synth/doa_synth.v
LAYOUT_SCRIPT = $(LAYOUT_TOOL) -exit -no_splash

# equivalence: eqcheck, job in tools/eqcheck.yaml
EQUIV_CMD = eqcheck --config
EQUIV_REF = gatesyn ref
EQUIVALENCE = $(MAKE) -f tools/eqcheck.mk BUILD=$(BUILD)
EQUIVALENCE_REVB = $(MAKE) -f tools/eqcheck_revb.mk BUILD=$(BUILD)

# simulation: Poppy, four-state
SIM_CMD = poppy sim

# $(call sim_bench,FILE_LIST,TOP) compiles and runs one bench
sim_bench = $(SIM_CMD) -f $(1) --top $(2) --seed 1

# bench simulation: Verilator, two-state, as the sign-off's bench step builds
# the testbench; followed by --top-module, --Mdir and the sources
BENCH_SIM_BUILD = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style
