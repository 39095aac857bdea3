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

# proofs: 13 under its exponent rule, 90 under the lane's enable rule, 99, the
# controller's half of 100, and the lane's column path behind it
proofs: proof-sources
	$(call proof,cfloat_mul,m13,0)
	$(call proof,lane_control,m99,0)
	$(call proof,lane_control,m100,0)
	$(call proof,lane_column,check,0)
	$(call lane_copies,$(PROOFS)/lane_equiv_90,90,1)
	$(call lane_equiv,$(PROOFS)/lane_equiv_90,tests/proofs/lane_equiv_90.blacklist)

# the same proofs on inputs that must fail
proofs-fail: proof-sources
	$(call proof,cfloat_mul,m13_free,2)
	$(call proof,cfloat_mul,m13_edge,2)
	$(call proof,cfloat_mul,m13_visible,2)
	$(call proof,lane_control,m99_visible,2)
	$(call proof,lane_control,m100_visible,2)
	$(call proof,lane_control,m100_unmasked,2)
	$(call proof,lane_column,broken,2)
	$(call lane_copies,$(PROOFS)/lane_equiv_90_free,90,0)
	$(call lane_equiv_fails,$(PROOFS)/lane_equiv_90_free,tests/proofs/lane_equiv_90.blacklist)
	$(call lane_copies,$(PROOFS)/lane_equiv_90_visible,90-visible,1)
	$(call lane_equiv_fails,$(PROOFS)/lane_equiv_90_visible,tests/proofs/lane_equiv_90.blacklist)
	$(call lane_copies,$(PROOFS)/lane_equiv_90_reset,90-reset,1)
	$(call lane_base_fails,$(PROOFS)/lane_equiv_90_reset,tests/proofs/lane_equiv_90.blacklist)

# Undecided so far: mutant 97 on the lane and the lane pair of 100 ended
# without an answer, so this target fails until they are mended.
proofs-open: proof-sources
	$(call lane_copies,$(PROOFS)/lane_equiv_97,97,1)
	$(call lane_equiv,$(PROOFS)/lane_equiv_97,tests/proofs/lane_equiv_97.blacklist)
	$(call proof,lane_pair,m100,0)

# Equivalence flow on the wrapped lane, mutants 90 and 97: the mutated
# register and what it drives directly are left unmatched (the blacklist), and
# the probes of lane_probed.sv state where they must agree. Induction proves
# every match; a bounded run from zero proves its first steps.
LANE_SOURCES := tests/proofs/icg_model.sv rtl/doa_clock_gate.sv rtl/doa_multiplier.sv rtl/doa_lane.sv

# $(call lane_copies,FOLDER,MUTANT,HOLD) writes the mutated lane and both wrappers
define lane_copies
rm -rf $(1)
mkdir -p $(1)
sed 's/parameter bit HOLD_ACTIVE = 1/parameter bit HOLD_ACTIVE = $(3)/' tests/proofs/lane_driven.sv > $(1)/driven.sv
$(PYTHON) tests/proofs/mutate.py $(2) --rename doa_lane_mutant -o $(1)/mutant.sv \
  --wrapper $(1)/driven.sv --wrapper-output $(1)/mutant_driven.sv
sed -e 's/^module doa_lane_probed /module doa_lane_probed_mutant /' -e 's/parameter bit GOLDEN = 1/parameter bit GOLDEN = 0/' \
  -e 's/^  doa_lane_driven u_driven /  doa_lane_driven_mutant u_driven /' tests/proofs/lane_probed.sv > $(1)/mutant_probed.sv
endef

LANE_READ = read_slang --top doa_lane_probed --top doa_lane_probed_mutant $(LANE_SOURCES) $(1)/driven.sv \
  tests/proofs/lane_probed.sv $(1)/mutant.sv $(1)/mutant_driven.sv $(1)/mutant_probed.sv; \
  proc; opt_clean; memory_map; clk2fflogic; setundef -zero -init; opt_clean

# $(call lane_equiv,FOLDER,BLACKLIST) wants every match proved
define lane_equiv
timeout $(PROOF_TIMEOUT) yosys -q -l $(1)/induction.log -p '$(call LANE_READ,$(1)); \
  equiv_make -blacklist $(2) doa_lane_probed doa_lane_probed_mutant equiv; hierarchy -top equiv; \
  equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert' > /dev/null
grep -E 'Of those cells|successfully proven' $(1)/induction.log
timeout $(PROOF_TIMEOUT) yosys -q -l $(1)/base.log -p '$(call LANE_READ,$(1)); \
  equiv_make -make_assert -blacklist $(2) doa_lane_probed doa_lane_probed_mutant equiv; hierarchy -top equiv; \
  flatten; opt_clean; sat -seq 3 -set-init-zero -prove-asserts -verify equiv' > /dev/null
grep -E 'SUCCESS|QED' $(1)/base.log | tail -1
endef

# $(call lane_equiv_fails,FOLDER,BLACKLIST) wants the induction to leave a match unproved
define lane_equiv_fails
status=0; timeout $(PROOF_TIMEOUT) yosys -q -l $(1)/induction.log -p '$(call LANE_READ,$(1)); \
  equiv_make -blacklist $(2) doa_lane_probed doa_lane_probed_mutant equiv; hierarchy -top equiv; \
  equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert' > /dev/null 2>&1 || status=$$?; \
  grep -E 'Found a total of [0-9]+ unproven' $(1)/induction.log; test $$status = 1
endef

# $(call lane_base_fails,FOLDER,BLACKLIST) wants the bounded run from zero to find a difference
define lane_base_fails
status=0; timeout $(PROOF_TIMEOUT) yosys -q -l $(1)/base.log -p '$(call LANE_READ,$(1)); \
  equiv_make -make_assert -blacklist $(2) doa_lane_probed doa_lane_probed_mutant equiv; hierarchy -top equiv; \
  flatten; opt_clean; sat -seq 3 -set-init-zero -prove-asserts -verify equiv' > /dev/null 2>&1 || status=$$?; \
  grep -E 'FAIL|failed' $(1)/base.log | tail -1; test $$status = 1
endef
