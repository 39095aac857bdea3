# Equivalence of revision B's routed netlist with its patched RTL:
# make -f tools/eqcheck_revb.mk NETLIST=.. SYNTH_NETLIST=.. RTL_FILES=.. RTL_INCLUDE=.. HINTS=..
#
# The job and libraries are those of tools/eqcheck.mk. Reference, netlist and
# the synthesis hints are revision B's, in a work folder of their own, which
# eqcheck takes only by its real path and with every input one folder below.
# The routed registers take the instance names of revision B's synthesis
# netlist, which the hints describe: without that, nine register-port flops
# whose suffix differs between the two synthesis runs found no partner, and
# the job ended with no answer (exit 2).
#
# eqcheck exits with 1 only for a difference that it found, and with 2 when
# it reached no answer; the last line names which, in the project's words.
# Its command is echoed without them, so that they appear only when printed.

include tools/tools.mk

BUILD ?= build

FLOW_HOME ?= /opt/orfs/flow
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
WORK := $(realpath $(BUILD))/revb/eqcheck
LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_128x64 fakeram_32x46,$(LIB_DIR)/$(macro).lib)

.PHONY: all
all:
	test -n "$(NETLIST)" -a -f "$(SYNTH_NETLIST)" -a -n "$(RTL_FILES)" -a -n "$(RTL_INCLUDE)" -a -d "$(HINTS)"
	rm -rf $(WORK)
	mkdir -p $(WORK)/ref $(WORK)/net $(WORK)/lib $(WORK)/hints
	for lib in $(LIBS); do name=$$(basename $$lib); zcat -f $$lib > $(WORK)/lib/$${name%.gz}; done
	$(EQUIV_REF) --top doa $(foreach lib,$(LIBS),--lib $(WORK)/lib/$(notdir $(lib:.gz=))) \
	  --all-boxes --ignore-assertions --remove-port scan_out -I $(RTL_INCLUDE) --findings $(WORK)/ref/findings.txt \
	  -o $(WORK)/ref/doa_ref.v $(RTL_FILES)
	python3 scripts/drop_ports.py scan_out < $(NETLIST) | python3 scripts/register_names.py $(SYNTH_NETLIST) \
	  > $(WORK)/net/doa_placed.v
	cp -r $(HINTS)/. $(WORK)/hints/
	cp tools/eqcheck.yaml $(WORK)/job.yaml
	@echo 'cd $(WORK) && $(EQUIV_CMD) job.yaml'
	@cd $(WORK) && $(EQUIV_CMD) job.yaml || { status=$$?; \
	  if [ $$status -eq 1 ]; then echo "revision B: routed netlist and RTL differ"; \
	  else echo "revision B: equivalence not decided, exit status $$status"; fi; exit $$status; }
