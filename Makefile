# Vicenza-DOA build. Tool commands come from tools/tools.mk.
#
# A stage reruns when the content of its inputs changes: each stage depends on
# a stamp file holding the SHA-256 sums of its inputs, and that file is only
# rewritten when a sum differs.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place equivalence early check-floorplan bumps ci-flow sim sim-extra sim-truth sim-four-state clean FORCE

# Speed grade: the released 850 MHz grade builds in build/, the 1 GHz grade
# (make GRADE=1g ...) in build/1g. The grades share every source; they differ
# in the core clock's period, which the constraints read from DOA_CORE_PERIOD,
# and in the settings of flow/grade_1g.mk.
GRADE ?= 850
ifeq ($(GRADE),850)
BUILD := build
CORE_PERIOD := 1176
LEVEL := doa
GRADE_FILES :=
DESIGN := design.json
else ifeq ($(GRADE),1g)
BUILD := build/1g
CORE_PERIOD := 1000
LEVEL := doa_1g
GRADE_FILES := flow/grade_1g.mk flow/floorplan_1g.tcl flow/reset_branch.tcl flow/global_place_1g.tcl
# the lane channel's global-route overflow that the grade lists as a miss, in tracks
CHANNEL_OVERFLOW_MISS := $(shell sed -n 's/^CHANNEL_OVERFLOW_MISS := //p' flow/grade_1g.mk)
DESIGN := $(BUILD)/design.json
else
$(error GRADE is 850 or 1g, not $(GRADE))
endif
export DOA_CORE_PERIOD := $(CORE_PERIOD)
export DOA_GRADE := $(GRADE)
CORE_PERIOD_NS := $(shell python3 -c 'print(f"{$(CORE_PERIOD) / 1000:g}")')

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PYTHON := python3

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(wildcard rtl/*.svh)
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
MACRO_MODELS := $(wildcard rtl/macros/*.sv)
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

STAMPS := $(BUILD)/stamps
SYNTH := $(BUILD)/synth
RESULTS := $(BUILD)/flow/results/asap7/doa/base
FLOOR_DB := $(RESULTS)/2_floorplan.odb
PLACE_DB := $(RESULTS)/3_6_place_repair_timing.odb
PLACE_DEF := $(RESULTS)/3_6_place_repair_timing.def

all: ci-flow

# content stamps
# $(call stamp,NAME,FILES) defines $(BUILD)/stamps/NAME.sha
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) $(RTL_INCLUDES) tools/synth.tcl constraints/doa_func.sdc))
$(eval $(call stamp,floorplan,$(SYNTH)/doa_synth.v flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/pins_released.tcl flow/released_pins.lef \
  flow/tapcell.tcl flow/pdn.tcl flow/pdn_stacks.tcl flow/scan_swap.tcl flow/check_grid.tcl flow/dont_use.tcl constraints/doa_func.sdc \
  $(GRADE_FILES)))
$(eval $(call stamp,place,$(STAMPS)/floorplan.sha flow/scan_stitch.tcl flow/channel_density.tcl flow/channel_density_drop.tcl))

# the 1 GHz grade's design file: design.json with its period and defines
GRADE_DEFINES :=
$(BUILD)/design.json: design.json scripts/grade_design.py $(GRADE_FILES) | $(STAMPS)
ifneq ($(DESIGN),design.json)
	$(PYTHON) scripts/grade_design.py design.json --period-ns $(CORE_PERIOD_NS) $(addprefix --define ,$(GRADE_DEFINES)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

$(STAMPS):
	mkdir -p $@

# stamps of built inputs wait for them, so that make -j orders the stages
$(STAMPS)/floorplan.sha: $(SYNTH)/doa_synth.v
$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha

# synthesis
synth: $(SYNTH)/doa_synth.v

$(SYNTH)/doa_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH)
	printf '%s\n' $(RTL_FILES) > $(SYNTH)/files.txt
	$(SYNTH_CMD) $(SYNTH) $(SYNTH)/files.txt > $(SYNTH)/synth.log 2>&1 || (tail -20 $(SYNTH)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(SYNTH)/synth.log
	$(PYTHON) scripts/vt_share.py --max-slvt 28 $(SYNTH)/doa_synth.v

# floorplan, taps, power grid and scan flops
floorplan: $(FLOOR_DB)

$(FLOOR_DB): $(STAMPS)/floorplan.sha
	$(ORFS) clean_synth clean_floorplan > /dev/null
	$(ORFS) do-yosys do-1_synth do-floorplan
	for stage in 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn; do \
	  DB=$(RESULTS)/$$stage.odb DEF=$(RESULTS)/$$stage.def $(LAYOUT_SCRIPT) flow/write_def.tcl; \
	done

# placement, scan stitching and timing repair
place: $(PLACE_DB)

$(PLACE_DB): $(STAMPS)/place.sha $(FLOOR_DB)
	$(ORFS) clean_place > /dev/null
	$(ORFS) do-place do-3_6_place_repair_timing
	for stage in 3_3_place_gp 3_5_place_dp 3_6_place_repair_timing; do \
	  DB=$(RESULTS)/$$stage.odb DEF=$(RESULTS)/$$stage.def $(LAYOUT_SCRIPT) flow/write_def.tcl; \
	done
	DB=$(PLACE_DB) VERILOG=$(RESULTS)/3_6_place_repair_timing.v $(LAYOUT_SCRIPT) flow/write_def.tcl

# own checks and early sign-off
check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(RESULTS)/2_4_floorplan_pdn.def \
	  --placed $(PLACE_DEF) --netlist $(SYNTH)/doa_synth.v --config flow/config.mk --bumps signoff/doa_bumps.toml

# bump sites for the sign-off's IR analysis, from the floorplan's M9 straps
bumps: $(FLOOR_DB)
	$(PYTHON) scripts/bump_sites.py $(RESULTS)/2_4_floorplan_pdn.def -o signoff/doa_bumps.toml

early: $(PLACE_DB) $(DESIGN)
	signoff run signoff/$(LEVEL).toml --early $(PLACE_DEF)

equivalence: $(PLACE_DB)
	$(EQUIVALENCE) NETLIST=$(RESULTS)/3_6_place_repair_timing.v RTL_FILES="$(RTL_FILES)"

ci-flow: synth floorplan place check-floorplan early equivalence

# The whole sign-off of both revisions of a grade: revision A from synthesis to
# GDS and views with the project's own checks and the timing models against a
# slack-only sign-off run, then its whole sign-off; revision B as an ECO on A's
# routed database with its own checks, views and models, then its whole
# sign-off. Revision A's global route is also measured at the platform's layer
# adjustment (make grt-platform), which lists its overflow and passes. It runs
# outside CI; most of each whole run is mutants, DRC and gate-level simulation.
SIGNOFF_JOBS ?= 10
# make signoff SIGNOFF_FLAGS=--release makes the four sign-off runs release
# runs (the release bars, and the faults that only a release plants).
SIGNOFF_FLAGS ?= --record
.PHONY: signoff signoff-a signoff-b
# make signoff builds and signs off all four levels: the 850 MHz grade's doa and
# doa_revb, then the 1 GHz grade's doa_1g and doa_1g_revb (make GRADE=1g
# signoff does the 1 GHz grade alone).
signoff: signoff-b
ifeq ($(GRADE),850)
	$(MAKE) GRADE=1g signoff-b
endif

# The hand-off SDC checks run after the port budgets, so that they can also
# compare with the slack-only sign-off run that those keep.
signoff-a: $(DESIGN) views check-floorplan check-vt check-vt-final check-reset check-scan port-budgets grt-platform
	$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_SDC_SIGNOFF=$(PORTS_COPY)
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-b: signoff-a revb-sim revb-checks views-revb port-budgets-revb
	$(MAKE) --no-print-directory check-handoff-sdc-revb HANDOFF_SDC_SIGNOFF=$(PORTS_COPY_REVB)
	signoff run signoff/$(LEVEL)_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the test command of every landing
# The sign-off's function checks and the flow run side by side; the checks'
# report is printed when both have ended.
ci:
	@mkdir -p build/signoff
	signoff run signoff/doa.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci \
	  > build/signoff/ci.log 2>&1 & checks=$$!; \
	$(MAKE) -j3 ci-flow || { wait $$checks; cat build/signoff/ci.log; exit 1; }; \
	wait $$checks || { cat build/signoff/ci.log; exit 1; }; \
	cat build/signoff/ci.log

# simulation of the bench, file list from design.json, then of the extra bench
sim:
	@mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) -Irtl \
	  --Mdir $(BUILD)/sim/verilator -v $(SIM_CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES)
	for run in $$($(PYTHON) -c 'import json; print(" ".join(a.replace(" ", "%") for a in json.load(open("design.json"))["bench"]["plusargs"]))'); do \
	  $(BUILD)/sim/verilator/V$(BENCH_TOP) $${run//%/ } +period_ns=$(CORE_PERIOD_NS) > $(BUILD)/sim/$${run//[^a-z_=]/}.log; \
	  grep -E '^(BENCH|FIGURE)' $(BUILD)/sim/$${run//[^a-z_=]/}.log | tail -3; \
	  grep -q '^BENCH PASS' $(BUILD)/sim/$${run//[^a-z_=]/}.log; \
	done
	$(MAKE) --no-print-directory sim-extra

# The extra bench of the sign-off configurations ([[extra_bench]]): a core reset
# while the matrix engine holds a detection. It prints every BENCH line, and
# passes only when the last of them is BENCH PASS.
EXTRA_BENCH_TOP := doa_engine_reset_tb
EXTRA_BENCH_FILES := tests/benches/doa_engine_reset_tb.sv
EXTRA_BENCH_RUN := +test=engine_reset

sim-extra:
	@mkdir -p $(BUILD)/sim
	rm -rf $(BUILD)/sim/extra $(BUILD)/sim/extra_engine_reset.log
	$(BENCH_SIM_BUILD) --top-module $(EXTRA_BENCH_TOP) -Irtl --Mdir $(BUILD)/sim/extra \
	  -v $(SIM_CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(EXTRA_BENCH_FILES) > $(BUILD)/sim/extra_build.log 2>&1 \
	  || (tail -20 $(BUILD)/sim/extra_build.log; exit 1)
	$(BUILD)/sim/extra/V$(EXTRA_BENCH_TOP) $(EXTRA_BENCH_RUN) +period_ns=$(CORE_PERIOD_NS) > $(BUILD)/sim/extra_engine_reset.log 2>&1
	grep -E '^BENCH' $(BUILD)/sim/extra_engine_reset.log
	grep -E '^BENCH' $(BUILD)/sim/extra_engine_reset.log | tail -1 | grep -qx 'BENCH PASS'

# angle sines against the true sines of noiseless scenes, outside CI
TRUTH_BENCH := tb/doa_truth_tb.sv
TRUTH_CASES := tests/cases/truth.mem

sim-truth:
	@mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module doa_truth_tb -Irtl \
	  --Mdir $(BUILD)/sim/truth -v $(SIM_CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(TRUTH_BENCH)
	$(BUILD)/sim/truth/Vdoa_truth_tb +cases=$(TRUTH_CASES) +period_ns=$(CORE_PERIOD_NS) > $(BUILD)/sim/truth.log
	grep -E '^TRUTH' $(BUILD)/sim/truth.log
	grep -q '^TRUTH PASS' $(BUILD)/sim/truth.log

# the same runs in the four-state simulator
sim-four-state:
	@mkdir -p $(BUILD)/sim
	printf '%s\n' +incdir+rtl -v $(SIM_CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BUILD)/sim/files.f
	for run in $$($(PYTHON) -c 'import json; print(" ".join(a.replace(" ", "%") for a in json.load(open("design.json"))["bench"]["plusargs"]))'); do \
	  $(call sim_bench,$(BUILD)/sim/files.f,$(BENCH_TOP)) $${run//%/ } +period_ns=$(CORE_PERIOD_NS) \
	    > $(BUILD)/sim/four_state_$${run//[^a-z_=]/}.log; \
	  grep -E '^(BENCH|FIGURE)' $(BUILD)/sim/four_state_$${run//[^a-z_=]/}.log | tail -3; \
	  grep -q '^BENCH PASS' $(BUILD)/sim/four_state_$${run//[^a-z_=]/}.log; \
	done

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/synth $(BUILD)/flow/results $(BUILD)/flow/logs $(BUILD)/flow/reports $(BUILD)/flow/objects

# own checks of the verification side
include scripts/checks.mk
include scripts/proofs.mk
include tools/checks.mk

# clock tree, routing, ECO, finishing and hand-off views
include flow/backend_rules.mk

# revision B, a patch on the sources for an ECO of the routed layout
include eco/revb.mk
include flow/revb_rules.mk
