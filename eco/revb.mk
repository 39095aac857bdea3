# Revision B (threshold Jacobi), built as an ECO on revision A's routed layout
# Included by the Makefile after its own variables, its stamp macro and
# tools/tools.mk.
#
# Revision A's sources stay as they are, so that make still builds A.
# eco/revb.patch holds revision B's change to the RTL and the bench. revb-src
# copies the folders that it touches to build/revb/src, applies it there, and
# writes build/revb/design.json: design.json with the patched files and
# revision B's bench runs.
#
#   make revb-src     the patched copy and build/revb/design.json
#   make revb-sim     the bench on the patched RTL: every run of
#                     build/revb/design.json, then REVB_MORE_RUNS
#   make revb-synth   the patched RTL through tools/synth.tcl, to
#                     build/revb/synth/doa_synth.v
#   make revb-cells   registers and cell counts of revision B's netlist
#                     against revision A's

.PHONY: revb-src revb-sim revb-synth revb-cells

REVB := $(BUILD)/revb
REVB_SRC := $(REVB)/src
REVB_SIM := $(REVB)/sim
REVB_SYNTH := $(REVB)/synth
REVB_PATCH := eco/revb.patch

# the folders that the patch touches, copied whole
REVB_COPIED := rtl tb

# Revision B's runs after revision A's, which run with k = 0. The sign-off
# takes twelve runs at most, so the k = 31 workload runs in revb-sim only; the
# threshold run has detections at k = 31 too. A % stands for a space.
REVB_RUNS := +test=workload%+thresh_k=8 +test=threshold
REVB_MORE_RUNS := +test=workload%+thresh_k=31

revb_comma := ,
revb_space := $() $()

REVB_INPUTS := $(sort $(shell find $(REVB_COPIED) -type f)) $(REVB_PATCH) eco/revb_design.py eco/revb.mk $(DESIGN)

$(eval $(call stamp,revb-src,$(REVB_INPUTS)))
$(STAMPS)/revb-src.sha: $(DESIGN)
$(eval $(call stamp,revb-synth,$(STAMPS)/revb-src.sha tools/synth.tcl constraints/doa_func.sdc))
$(STAMPS)/revb-synth.sha: $(STAMPS)/revb-src.sha

# design.json's lists, read when a recipe runs, since the file is built; the
# Python expression takes no comma, which would end make's argument
revb_list = $$($(PYTHON) -c 'import json; d = json.load(open("$(REVB)/design.json")); print(" ".join($(1)))')

# patched copy
revb-src: $(REVB)/design.json

$(REVB)/design.json: $(STAMPS)/revb-src.sha
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r $(REVB_COPIED) $(REVB_SRC)/
	patch -p1 -s -N --no-backup-if-mismatch -d $(REVB_SRC) < $(REVB_PATCH)
	$(PYTHON) eco/revb_design.py $(DESIGN) $(REVB_SRC) $(subst $(revb_space),$(revb_comma),$(REVB_COPIED)) $(REVB_RUNS) > $@

# bench on the patched RTL
REVB_BENCH := $(REVB_SIM)/verilator/V$(BENCH_TOP)

$(REVB_BENCH): $(REVB)/design.json
	rm -rf $(REVB_SIM)
	mkdir -p $(REVB_SIM)
	$(BENCH_SIM_BUILD) --top-module $(BENCH_TOP) -I$(REVB_SRC)/rtl --Mdir $(REVB_SIM)/verilator \
	  -v $(SIM_CELL_MODELS) $(MACRO_MODELS) $(call revb_list,d["files"] + d["bench"]["files"]) \
	  > $(REVB_SIM)/build.log 2>&1 || (tail -20 $(REVB_SIM)/build.log; exit 1)

# Every run must pass. The workload runs print their figures. With a threshold
# the matrix engine must not take more cycles than without, since a skipped
# rotation still takes its slot, and the rate must stay within the
# specification's 10,000 cycles a detection. The rate itself can move a few
# cycles either way, because root selection takes longer the more settled
# roots lie near the circle.
RATE_LIMIT := 10000

revb-sim: $(REVB_BENCH)
	failed=0; \
	for run in $(call revb_list,"%".join(a.split()) for a in d["bench"]["plusargs"]) $(REVB_MORE_RUNS); do \
	  log=$(REVB_SIM)/$${run//[^a-z0-9_=]/}.log; \
	  $(REVB_BENCH) $${run//%/ } +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 || true; \
	  grep -E '^(BENCH|FIGURE)' $$log | sed "s|^|$${run//%/ }: |"; \
	  grep -q '^BENCH PASS' $$log || { echo "$${run//%/ }: no BENCH PASS in $$log"; failed=1; }; \
	done; \
	base=$$(awk '$$2 == "engine_cycles" {print $$3}' $(REVB_SIM)/test=workload.log); \
	for log in $(REVB_SIM)/test=workloadthresh_k=*.log; do \
	  for figure in cycles_per_detection engine_cycles root_cycles; do \
	    grep -q "^FIGURE $$figure " $$log || { echo "$$log prints no FIGURE $$figure"; failed=1; }; \
	  done; \
	  value=$$(awk '$$2 == "engine_cycles" {print $$3}' $$log); \
	  if [ -z "$$base" ] || [ -z "$$value" ] || [ "$$value" -gt "$$base" ]; then \
	    echo "$$log: $${value:-no} matrix engine cycles against $${base:-no} at k = 0"; failed=1; \
	  fi; \
	  rate=$$(awk '$$2 == "cycles_per_detection" {print $$3}' $$log); \
	  if [ -z "$$rate" ] || [ "$$rate" -gt $(RATE_LIMIT) ]; then \
	    echo "$$log: $${rate:-no} cycles per detection, limit $(RATE_LIMIT)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# synthesis of the patched RTL, with revision A's script and settings
revb-synth: $(REVB_SYNTH)/doa_synth.v

$(REVB_SYNTH)/doa_synth.v: $(STAMPS)/revb-synth.sha $(REVB)/design.json
	@mkdir -p $(REVB_SYNTH)
	printf '%s\n' $(call revb_list,d["files"]) > $(REVB_SYNTH)/files.txt
	$(SYNTH_CMD) $(REVB_SYNTH) $(REVB_SYNTH)/files.txt > $(REVB_SYNTH)/synth.log 2>&1 || (tail -20 $(REVB_SYNTH)/synth.log; exit 1)
	grep -E 'FLOW-040|SEQ-011' $(REVB_SYNTH)/synth.log
	$(PYTHON) scripts/vt_share.py --max-slvt 28 $@

revb-cells: $(SYNTH)/doa_synth.v $(REVB_SYNTH)/doa_synth.v
	$(PYTHON) eco/revb_cells.py $^ | tee $(REVB_SYNTH)/cells_against_a.txt
