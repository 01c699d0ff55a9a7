# ============================================================================
# formal.mk: equivalence proofs of the top's surviving mutants
# ============================================================================

# The cases under tests/cases must end in a counterexample: two mutants that
# change the ports, and survivor 13 with hclk slower than specified.  The
# cases run one at a time, each SBY run on at most two processes.
MUTANT_PROOFS := formal/cases/top_mutant_08.toml \
                 formal/cases/top_mutant_13.toml \
                 formal/cases/top_mutant_23.toml
MUTANT_BAD    := tests/cases/mutant_read_capture_lost/case.toml \
                 tests/cases/mutant_commit_slow_fabric/case.toml \
                 tests/cases/mutant_best_state_visible/case.toml

.PHONY: mutant-proofs
mutant-proofs:
	python3 formal/mutant_proof.py --out build/formal $(MUTANT_PROOFS) $(MUTANT_BAD)
