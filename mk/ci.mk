# Continuous integration

CI_RESULTS = build/flow/results/ihp-sg13g2/brno_ist/base
CI_PLACED = $(CI_RESULTS)/3_place.odb
CI_LOGS = build/ci
# The flow takes 8 of the 15 cores, the checks beside it the rest
CI_FUNCTION_CORES = 7
CI_FLOW_STEPS = ci-model ci-place ci-early ci-floorplan ci-spares

.PHONY: ci ci-function ci-row512 ci-xsim $(CI_FLOW_STEPS)

# Run the sign-off checks of the sources beside the flow, then every flow step
# even after a failure, and fail at the end. The checks' log is printed when
# they finish, so that it does not interleave with the flow's.
ci:
	@mkdir -p $(CI_LOGS); \
	passed=0; failed=0; \
	echo "ci: ci-function started beside the flow"; \
	( start=$$(date +%s); \
	  $(MAKE) -k --no-print-directory ci-function ci-row512 ci-xsim > $(CI_LOGS)/ci-function.log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(CI_LOGS)/ci-function.status ) & \
	for step in $(CI_FLOW_STEPS); do \
		start=$$(date +%s); \
		echo "ci: $$step started"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
			echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
		else \
			failed=$$((failed + 1)); \
			echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; \
		fi; \
	done; \
	echo "ci: waiting for ci-function"; \
	wait; \
	cat $(CI_LOGS)/ci-function.log; \
	read status seconds < $(CI_LOGS)/ci-function.status; \
	if [ "$$status" = 0 ]; then \
		passed=$$((passed + 1)); \
		echo "ci: ci-function passed in $$seconds s"; \
	else \
		failed=$$((failed + 1)); \
		echo "ci: ci-function FAILED after $$seconds s"; \
	fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Check the lock, design.json, the bench, its coverage and its mutants
ci-function:
	signoff run signoff/brno_ist.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES)

# Run the bench on the RTL built with ROW_BITS = 512
ci-row512:
	bash tests/row512.sh

# Check that no control output is unknown after reset
ci-xsim:
	$(MAKE) --no-print-directory xsim

# Run the reference model's own tests
ci-model:
	python3 model/test_model.py

# Run the flow through global placement
ci-place:
	$(MAKE) place

# Hold the placed design's constraints to the limits
ci-early:
	signoff run signoff/brno_ist.toml --early $(CI_PLACED)

# Hold the placed design to the floorplan and scan targets
ci-floorplan:
	$(MAKE) check-floorplan CHECK_DB=$(CI_PLACED)

# Hold the placed design's spare cells to their provision
ci-spares:
	$(MAKE) --no-print-directory spares SPARES_DB=$(CI_PLACED)
