# Proofs that mutants of the sequencer can't be seen

FORMAL_PROOFS = $(wildcard tests/formal/*.json)
FORMAL_CASE = tests/cases/formal_restore_end_early.json

.PHONY: prove-mutants

# Prove each mutant equal to the RTL, then see a visible mutant fail
prove-mutants:
	@for spec in $(FORMAL_PROOFS); do \
		echo "prove-mutants: $$spec"; \
		python3 tests/formal/prove_mutant.py $$spec || exit 1; \
	done
	@echo "prove-mutants: $(FORMAL_CASE) must fail"
	@! python3 tests/formal/prove_mutant.py $(FORMAL_CASE)
