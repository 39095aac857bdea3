# Equivalence of the last netlist of the CI flow with the RTL: make -f tools/eqcheck.mk NETLIST=.. RTL_FILES=..
#
# eqcheck refuses paths through links and inputs in its own working folder, so
# the job runs in the real build folder with every input one folder below it.

include tools/tools.mk

BUILD ?= build

FLOW_HOME ?= /opt/orfs/flow
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
WORK := $(realpath $(BUILD))/eqcheck
LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_128x64 fakeram_32x46,$(LIB_DIR)/$(macro).lib)

.PHONY: all
all:
	rm -rf $(WORK)
	mkdir -p $(WORK)/ref $(WORK)/net $(WORK)/lib $(WORK)/hints
	for lib in $(LIBS); do name=$$(basename $$lib); zcat -f $$lib > $(WORK)/lib/$${name%.gz}; done
	$(EQUIV_REF) --top doa $(foreach lib,$(LIBS),--lib $(WORK)/lib/$(notdir $(lib:.gz=))) \
	  --all-boxes --ignore-assertions --remove-port scan_out -I rtl --findings $(WORK)/ref/findings.txt -o $(WORK)/ref/doa_ref.v $(RTL_FILES)
	python3 scripts/drop_ports.py scan_out < $(NETLIST) > $(WORK)/net/doa_placed.v
	cp -r $(BUILD)/synth/hints/. $(WORK)/hints/
	cp tools/eqcheck.yaml $(WORK)/job.yaml
	cd $(WORK) && $(EQUIV_CMD) job.yaml
