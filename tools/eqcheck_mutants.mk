# Equivalence of one unit with a mutant of the sign-off's draw: make -f tools/eqcheck_mutants.mk UNIT=..
#
# The reference is the unit's RTL from gatesyn ref, the candidate a synthesis
# of the same unit with the mutated copy that tests/proofs/mutate.py writes.
# A wrapper from tests/proofs gives the unit its rule on the inputs where the
# argument needs one. The job is tools/eqcheck_mutant.yaml with the unit's top
# and mode; only exit 0 is a proof.

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBS := $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
RTL := $(CURDIR)/rtl
WRAPPERS := $(CURDIR)/tests/proofs
WORK := $(realpath build)/mutant-equiv/$(UNIT)

# units: top, parameters, mutant, mutated file, sources, mode
cfloat_mul_TOP := doa_cfloat_mul
cfloat_mul_MUTANT := 13
cfloat_mul_FILE := doa_cfloat_mul.sv
cfloat_mul_SOURCES := $(RTL)/doa_cfloat_mul.sv
cfloat_mul_MODE := mode: replace

cfloat_mul_ranged_TOP := doa_cfloat_mul_ranged
cfloat_mul_ranged_MUTANT := 13
cfloat_mul_ranged_FILE := doa_cfloat_mul.sv
cfloat_mul_ranged_SOURCES := $(RTL)/doa_cfloat_mul.sv $(WRAPPERS)/cfloat_mul_ranged.sv
cfloat_mul_ranged_MODE := mode: replace

lane_control_TOP := doa_lane_control
lane_control_PARAMETERS := -G LANES=2 -G LANE=1
lane_control_MUTANT := 99
lane_control_FILE := doa_lane_control.sv
lane_control_SOURCES := $(RTL)/doa_lane_control.sv
lane_control_MODE := mode: replace

lane_control_reset_TOP := doa_lane_control
lane_control_reset_PARAMETERS := -G LANES=2 -G LANE=1
lane_control_reset_MUTANT := 99
lane_control_reset_FILE := doa_lane_control.sv
lane_control_reset_SOURCES := $(RTL)/doa_lane_control.sv
lane_control_reset_MODE := mode: reset\nreset: {rst_n: 0}\nreset_cycles: 1

lane_driven_TOP := doa_lane_driven
lane_driven_MUTANT := 97
lane_driven_FILE := doa_lane.sv
lane_driven_SOURCES := $(RTL)/doa_clock_gate.sv $(RTL)/doa_multiplier.sv $(RTL)/doa_lane.sv $(WRAPPERS)/lane_driven.sv
lane_driven_MODE := mode: reset\nreset: {rst_n: 0}\nreset_cycles: 1

TOP := $($(UNIT)_TOP)
SOURCES := $($(UNIT)_SOURCES)
CANDIDATE := $(patsubst $(RTL)/$($(UNIT)_FILE),$(WORK)/src/$($(UNIT)_FILE),$(SOURCES))
LIB_FLAGS := $(foreach lib,$(LIBS),--lib $(WORK)/lib/$(notdir $(lib:.gz=)))

.PHONY: all
all:
	test -n "$(TOP)" || { echo "eqcheck_mutants.mk: unknown UNIT '$(UNIT)'"; exit 1; }
	rm -rf $(WORK)
	mkdir -p $(WORK)/ref $(WORK)/net $(WORK)/lib $(WORK)/src
	for lib in $(LIBS); do name=$$(basename $$lib); zcat -f $$lib > $(WORK)/lib/$${name%.gz}; done
	python3 tests/proofs/mutate.py $($(UNIT)_MUTANT) -o $(WORK)/src/$($(UNIT)_FILE)
	$(EQUIV_REF) --top $(TOP) $($(UNIT)_PARAMETERS) $(LIB_FLAGS) --findings $(WORK)/ref/findings.txt \
	  -o $(WORK)/ref/golden.v $(SOURCES)
	gatesyn --top $(TOP) $($(UNIT)_PARAMETERS) $(LIB_FLAGS) --ignore-assertions --period 1176 --same-polarity \
	  --registers keep --stages $(WORK)/st -o $(WORK)/net/mutant.v $(CANDIDATE) > $(WORK)/synth.log 2>&1 \
	  || { tail -20 $(WORK)/synth.log; exit 1; }
	{ printf "verilog_design1_top: '%s'\nverilog_design2_top: '%s'\n$($(UNIT)_MODE)\n" $(TOP) $(TOP); \
	  cat tools/eqcheck_mutant.yaml; } > $(WORK)/job.yaml
	cd $(WORK) && $(EQUIV_CMD) job.yaml
