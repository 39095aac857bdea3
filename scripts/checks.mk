# Own checks without the simulator: SLVT share
# Included by the Makefile after its own variables (PYTHON, SYNTH, RESULTS, PLACE_DB).

VT_NETLISTS ?= $(SYNTH)/doa_synth.v $(RESULTS)/3_6_place_repair_timing.v

$(RESULTS)/3_6_place_repair_timing.v: $(PLACE_DB)

.PHONY: check-vt

check-vt: $(VT_NETLISTS)
	for netlist in $(VT_NETLISTS); do $(PYTHON) scripts/vt_share.py --max-slvt 28 $$netlist; done

# SLVT share of a final netlist: revision A's routed netlist, or revision B's
# after its ECO (make check-vt-final VT_FINAL=...)
VT_FINAL ?= $(BUILD)/route/results/asap7/doa/base/6_final.v
.PHONY: check-vt-final

check-vt-final: $(VT_FINAL)
	$(PYTHON) scripts/vt_share.py --max-slvt 28 $(VT_FINAL)
