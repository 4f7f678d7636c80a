# Formal proofs that the mutants which the sign-off command leaves alive change no output

MUTANT_PROOFS := skid_head_load skid_readers assembly_mode sram_enable
MUTANT_PROOF = tclsh $(PROJECT_ROOT)/scripts/mutant_proof.tcl

.PHONY: mutant-proofs mutant-proofs-bad

# every proof must end in PASS; a failed, undecided or broken run fails the target
mutant-proofs:
	@failed=; \
	for proof in $(MUTANT_PROOFS); do \
	  $(MUTANT_PROOF) $$proof || failed="$$failed $$proof"; \
	done; \
	[ -z "$$failed" ] || { echo "mutant-proofs: FAIL,$$failed"; exit 1; }; \
	echo "mutant-proofs: PASS, $(words $(MUTANT_PROOFS)) proofs"

# the same proofs on mutations that change outputs; each must fail with a counterexample
mutant-proofs-bad:
	@failed=; \
	for proof in $(MUTANT_PROOFS); do \
	  $(MUTANT_PROOF) $${proof}_bad || failed="$$failed $${proof}_bad"; \
	done; \
	[ -z "$$failed" ] || { echo "mutant-proofs-bad: FAIL,$$failed"; exit 1; }; \
	echo "mutant-proofs-bad: PASS, $(words $(MUTANT_PROOFS)) bad cases failed as they must"
