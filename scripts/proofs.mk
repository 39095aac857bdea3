# Proofs that survivors of the sign-off's mutant draw change no output
# Included by the Makefile after its own variables (PYTHON). Each proof compares
# a unit with its mutated copy, which tests/proofs/mutate.py writes from rtl/.

PROOFS := build/proofs
PROOF_TIMEOUT := 1200

.PHONY: proof-sources proofs proofs-fail proofs-open

# $(call proof,JOB,TASK,STATUS) runs one task of tests/proofs/JOB.sby and wants
# the exit status STATUS: 0 for a proof, 2 for a counterexample. A time-out
# (124) or an undecided proof never matches.
define proof
status=0; cd tests/proofs && timeout $(PROOF_TIMEOUT) sby -f $(1).sby -d ../../$(PROOFS)/$(1)_$(2) $(2) \
  > ../../$(PROOFS)/$(1)_$(2).log 2>&1 || status=$$?; echo $$status > ../../$(PROOFS)/$(1)_$(2).status
grep -E 'DONE|failed assertion|successful proof' $(PROOFS)/$(1)_$(2).log || tail -5 $(PROOFS)/$(1)_$(2).log
test "$$(cat $(PROOFS)/$(1)_$(2).status)" = $(3) || { echo "$(1) $(2): exit $$(cat $(PROOFS)/$(1)_$(2).status), wanted $(3)"; exit 1; }
endef

# mutated copies
proof-sources:
	mkdir -p $(PROOFS)
	for mutant in 13 13-visible; do \
	  $(PYTHON) tests/proofs/mutate.py $$mutant --rename doa_cfloat_mul_mutant -o $(PROOFS)/doa_cfloat_mul_$$mutant.sv \
	    --wrapper tests/proofs/cfloat_mul_ranged.sv --wrapper-output $(PROOFS)/doa_cfloat_mul_ranged_$$mutant.sv; \
	done
	for mutant in 99 99-visible 100 100-visible; do \
	  $(PYTHON) tests/proofs/mutate.py $$mutant --rename doa_lane_control_mutant -o $(PROOFS)/doa_lane_control_$$mutant.sv \
	    --wrapper tests/proofs/lane_pair.sv --wrapper-output $(PROOFS)/doa_lane_pair_$$mutant.sv; \
	done
	for mutant in 90 97; do \
	  $(PYTHON) tests/proofs/mutate.py $$mutant --rename doa_lane_mutant -o $(PROOFS)/doa_lane_$$mutant.sv \
	    --wrapper tests/proofs/lane_driven.sv --wrapper-output $(PROOFS)/doa_lane_driven_$$mutant.sv; \
	done

# proofs: 13 under its exponent rule, 99, the controller's half of 100, and the
# lane's column path behind it
proofs: proof-sources
	$(call proof,cfloat_mul,m13,0)
	$(call proof,lane_control,m99,0)
	$(call proof,lane_control,m100,0)
	$(call proof,lane_column,check,0)

# the same proofs on inputs that must fail
proofs-fail: proof-sources
	$(call proof,cfloat_mul,m13_free,2)
	$(call proof,cfloat_mul,m13_edge,2)
	$(call proof,cfloat_mul,m13_visible,2)
	$(call proof,lane_control,m99_visible,2)
	$(call proof,lane_control,m100_visible,2)
	$(call proof,lane_control,m100_unmasked,2)
	$(call proof,lane_column,broken,2)

# Undecided so far: the lane proofs of 90 and 97 and the lane pair of 100
# ended without an answer, so this target fails until they are mended.
proofs-open: proof-sources
	$(call proof,lane,m90,0)
	$(call proof,lane,m97,0)
	$(call proof,lane_pair,m100,0)
