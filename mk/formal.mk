# Proofs that mutants can't be seen at the ports

FORMAL_PROOFS = $(wildcard tests/formal/*.json)
# Each proof takes up to 5 min alone; beside a sign-off run, the last bad input
# of run 20 had no verdict in 600 s, so every proof gets 30 min.
FORMAL_TIMEOUT = 1800
FORMAL_CASES = tests/cases/formal_restore_end_early.json tests/cases/formal_corrected_words_unreset.json \
  tests/cases/formal_unpack_gate_last_slice.json tests/cases/formal_unpack_miter_last_slice.json \
  tests/cases/formal_restore_timing_early_read.json tests/cases/formal_main_reset_early_unlisted.json

.PHONY: prove-mutants

# Prove each mutant equal to the RTL, then see each visible mutant fail
# A bad input must end in a counterexample: a time-out also exits non-zero,
# and must not count as the expected failure.
prove-mutants:
	@for spec in $(FORMAL_PROOFS); do \
		echo "prove-mutants: $$spec"; \
		python3 tests/formal/prove_mutant.py --timeout $(FORMAL_TIMEOUT) $$spec || exit 1; \
	done
	@for case in $(FORMAL_CASES); do \
		echo "prove-mutants: $$case must fail"; \
		python3 tests/formal/prove_mutant.py --timeout $(FORMAL_TIMEOUT) $$case > build/formal_case.log 2>&1; \
		cat build/formal_case.log; \
		grep -q "SBY status FAIL" build/formal_case.log || { echo "prove-mutants: $$case gave no counterexample"; exit 1; }; \
	done
	@echo "prove-mutants: all passed"
