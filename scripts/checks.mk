# Own checks without the simulator: SLVT share
# Included by the Makefile after its own variables (PYTHON, SYNTH, RESULTS, PLACE_DB).

VT_NETLISTS ?= $(SYNTH)/doa_synth.v $(RESULTS)/3_6_place_repair_timing.v

$(RESULTS)/3_6_place_repair_timing.v: $(PLACE_DB)

.PHONY: check-vt

check-vt: $(VT_NETLISTS)
	for netlist in $(VT_NETLISTS); do $(PYTHON) scripts/vt_share.py --max-slvt 28 $$netlist; done
