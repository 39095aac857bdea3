# Own checks run in the simulator: reset X check and scan shift
# Included by the Makefile after its own variables (SIM_CMD, RTL_FILES, MACRO_MODELS, SYNTH, RESULTS).

CHECKS := $(BUILD)/checks
CHECK_TIMEOUT := 900
CHECK_SIM = timeout $(CHECK_TIMEOUT) $(SIM_CMD) --seed 1 --threads 4 --build-threads 4

# $(call failed,LOG,WHAT) after a failed run: the log's tail and the reason
define failed
{ status=$$?; tail -30 $(1); \
  if [ $$status -eq 124 ]; then echo "$(2) timed out after $(CHECK_TIMEOUT) s"; else echo "$(2) failed, exit status $$status"; fi; \
  exit 1; }
endef

RESET_NETLIST ?= $(SYNTH)/doa_synth.v
SCAN_NETLIST ?= $(RESULTS)/3_6_place_repair_timing.v
SCAN_RECORD ?= $(subst /results/,/logs/,$(RESULTS))/3_3_place_gp.log

$(RESULTS)/3_6_place_repair_timing.v: $(PLACE_DB)

.PHONY: check-reset check-reset-rtl check-reset-netlist check-scan

# kit cell models
# The kit models its RVT cells only. LVT and SLVT cells behave the same, so
# run-time copies under their own names stand in for them.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS := $(CHECKS)/cells

$(CELL_MODELS)/models.f: $(KIT_MODEL_FILES) $(KIT_MODELS)/empty.v
	test $(words $(KIT_MODEL_FILES)) -eq 5 || (echo "cell models missing in $(KIT_MODELS)"; exit 1)
	rm -rf $(CELL_MODELS)
	mkdir -p $(CELL_MODELS)
	for model in $^; do \
	  name=$$(basename $$model .v); \
	  for vt in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CELL_MODELS)/$${name}_$$vt.v; \
	  done; \
	done
	ls $(CELL_MODELS)/*.v > $@

# reset X check, RTL and synthesis netlist
check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	@mkdir -p $(CHECKS)/reset
	printf '%s\n' +incdir+rtl -y rtl -y rtl/macros +libext+.sv $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(RTL_FILES) tb/doa_reset_check_tb.sv > $(CHECKS)/reset/rtl.f
	$(CHECK_SIM) -f $(CHECKS)/reset/rtl.f --top doa_reset_check_tb > $(CHECKS)/reset/rtl.log 2>&1 \
	  || $(call failed,$(CHECKS)/reset/rtl.log,reset check on the RTL)
	tail -5 $(CHECKS)/reset/rtl.log
	grep -q '^RESET CHECK PASS' $(CHECKS)/reset/rtl.log

check-reset-netlist: $(RESET_NETLIST) $(CELL_MODELS)/models.f
	@mkdir -p $(CHECKS)/reset
	{ printf '%s\n' $(MACRO_MODELS); cat $(CELL_MODELS)/models.f; \
	  printf '%s\n' $(RESET_NETLIST) tb/doa_reset_check_tb.sv; } > $(CHECKS)/reset/netlist.f
	$(CHECK_SIM) -nospecify -f $(CHECKS)/reset/netlist.f --top doa_reset_check_tb > $(CHECKS)/reset/netlist.log 2>&1 \
	  || $(call failed,$(CHECKS)/reset/netlist.log,reset check on $(RESET_NETLIST))
	tail -5 $(CHECKS)/reset/netlist.log
	grep -q '^RESET CHECK PASS' $(CHECKS)/reset/netlist.log

# scan shift through every chain of the stitched netlist
check-scan: $(SCAN_NETLIST) $(CELL_MODELS)/models.f
	rm -rf $(CHECKS)/scan
	mkdir -p $(CHECKS)/scan
	$(PYTHON) scripts/scan_chains.py prepare $(SCAN_NETLIST) --record $(SCAN_RECORD) --out $(CHECKS)/scan
	{ printf '%s\n' $(MACRO_MODELS); cat $(CELL_MODELS)/models.f; \
	  printf '%s\n' $(SCAN_NETLIST) tb/doa_scan_shift_tb.sv; } > $(CHECKS)/scan/files.f
	$(CHECK_SIM) -nospecify -f $(CHECKS)/scan/files.f --top doa_scan_shift_tb \
	  +pattern=$(CHECKS)/scan/pattern.hex +record=$(CHECKS)/scan/scan_out.txt \
	  +cycles=$$(cat $(CHECKS)/scan/cycles) > $(CHECKS)/scan/sim.log 2>&1 \
	  || $(call failed,$(CHECKS)/scan/sim.log,scan shift simulation)
	$(PYTHON) scripts/scan_chains.py judge --out $(CHECKS)/scan

# equivalence of a unit with a mutant of the sign-off's draw (tools/eqcheck_mutants.mk)
.PHONY: mutant-equiv
mutant-equiv:
	$(MAKE) -f tools/eqcheck_mutants.mk UNIT=$(UNIT)
