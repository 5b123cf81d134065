# Sign-off of the routed block

SIGNOFF_CONFIG = signoff/brno_ist.toml
SIGNOFF_OUT ?= build/signoff/brno_ist
SIGNOFF_CORES ?= 8
SIGNOFF_RECORD ?= --record
FINAL_DB = $(RESULTS)/6_final.odb
SIGNOFF_CHECKS = check-final clock-tree scan-sim spares xsim xsim-netlist prove-mutants

.PHONY: signoff signoff-run signoff-checks

# Build the GDS, then run the sign-off command and the project's own checks
# The own checks run even when the command fails, and make then fails.
signoff: final
	$(MAKE) --no-print-directory -k signoff-run signoff-checks

# Run the sign-off command on the built block
signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

# Run every own check of the built block, and fail at the end if one failed
# The clock tree is timed on sign-off's routed wires. On placement estimates
# run 21's axi_clk registers read 0.051 ns before the clk mean, and on the
# routed wires 0.340 ns.
signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
		echo "signoff-checks: $$check started"; \
		if $(MAKE) --no-print-directory $$check CHECK_DB=$(FINAL_DB) CLOCK_DB=$(FINAL_DB) \
			CLOCK_SPEF_slow=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
			CLOCK_SPEF_fast=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
			SCAN_DB=$(FINAL_DB) SPARES_DB=$(FINAL_DB) XSIM_DB=$(FINAL_DB); then \
			echo "signoff-checks: $$check passed"; \
		else \
			echo "signoff-checks: $$check FAILED"; \
			failed="$$failed $$check"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: FAILED:$$failed"; exit 1; fi; \
	echo "signoff-checks: all passed"
