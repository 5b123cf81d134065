# 138 MHz revision by ECO rounds

ECO_VARIANT = eco
ECO_PERIOD_NS = 7.25
ECO_BASE_DB ?= $(FLOW_WORK)/results/ihp-sg13g2/brno_ist/base/6_final.odb
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/brno_ist/$(ECO_VARIANT)
ECO_ORFS = CLK_PERIOD_NS=$(ECO_PERIOD_NS) $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT)
# Rounds in numeric order, each from the one before, the first from the base
ECO_ROUNDS := $(shell ls eco/round_[0-9]*.tcl 2>/dev/null | sed 's|eco/round_\([0-9]*\)\.tcl|\1|' | sort -n)
ECO_LAST := $(lastword $(ECO_ROUNDS))
# Instances that one round may touch, of the 3% that all rounds share
ECO_ROUND_LIMIT ?= 450
ECO_STEPS = eco/round_steps.tcl eco/extract.tcl
ECO_SIGNOFF_CONFIG = signoff/brno_ist_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/brno_ist_eco
ECO_CHECK_DB ?= $(ECO_RESULTS)/6_final.odb
ECO_CASE ?=
ECO_CHECK_OPENROAD = openroad -python -no_init -no_splash -threads 1 -exit

.PHONY: eco eco-rounds eco-final eco-check eco-signoff eco-signoff-run eco-signoff-checks eco-row

# Build the revision through every round, then its final report and GDS
eco: eco-final

eco-rounds: $(ECO_RESULTS)/eco_round_$(ECO_LAST).odb

# Build the base first on a clean checkout
$(ECO_BASE_DB):
	$(MAKE) --no-print-directory final FLOW_VARIANT=base

# Run one round on the database before it
# The round's wires are extracted in a session of their own, and the round
# writes the cells that it touched beside its database.
define eco_round
$(ECO_RESULTS)/eco_round_$(1).odb: $(2) eco/round_$(1).tcl $(ECO_STEPS) | sram-libs
	mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/extract.tcl RUN_LOG_NAME_STEM=eco_round_$(1)_extract \
	  ECO_INPUT=$(2) ECO_SPEF_DIR=$(ECO_RESULTS)/eco_round_$(1)_spef
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/round_$(1).tcl RUN_LOG_NAME_STEM=eco_round_$(1) \
	  ECO_INPUT=$(2) ECO_SPEF_DIR=$(ECO_RESULTS)/eco_round_$(1)_spef ECO_OUTPUT=$$@ \
	  ECO_TOUCHED=$(ECO_RESULTS)/eco_round_$(1)_touched.tsv ECO_ROUND_LIMIT=$(ECO_ROUND_LIMIT) \
	  ECO_DIR=$(CURDIR)/eco ECO_ROUTE_TCL=$(CURDIR)/flow/incremental_route.tcl
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(if $(filter 1,$(round)),$(ECO_BASE_DB),$(ECO_RESULTS)/eco_round_$(shell expr $(round) - 1).odb))))

# Take the last round as the flow's filled database and finish it
eco-final: eco-rounds
	cp $(ECO_RESULTS)/eco_round_$(ECO_LAST).odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/eco_round_$(ECO_LAST).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_round_$(ECO_LAST).sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds

# Hold the revision to the base: macros, power grid and instance budget
# A case from tests/cases damages a copy of the revision first, for example
# make eco-check ECO_CASE=tests/cases/eco_macro_moved.tcl
eco-check:
	@mkdir -p $(ECO_RESULTS)
	@db=$(ECO_CHECK_DB); \
	if [ -n "$(ECO_CASE)" ]; then \
	  db=$(ECO_RESULTS)/eco_case.odb; \
	  echo "eco-check: applying $(ECO_CASE) to a copy of $(ECO_CHECK_DB)"; \
	  CASE_DB=$(ECO_CHECK_DB) CASE_OUT=$$db openroad -no_init -no_splash -threads 1 -exit $(ECO_CASE) || exit 1; \
	fi; \
	$(ECO_CHECK_OPENROAD) scripts/check_eco.py --base $(ECO_BASE_DB) --revision $$db \
	  --touched $(ECO_RESULTS)/eco_touched.tsv --summary $(ECO_RESULTS)/eco_check.txt

# Sign off the revision at 7.25 ns with the command and the project's checks
# Every step runs even after a failure, and the target fails at the end. The
# command runs in a target of its own, so that make -n only prints it.
ECO_SIGNOFF_STEPS = eco-signoff-run eco-check eco-signoff-checks eco-row

eco-signoff: eco-final
	@failed=""; \
	for step in $(ECO_SIGNOFF_STEPS); do \
		echo "eco-signoff: $$step started"; \
		if $(MAKE) --no-print-directory $$step; then \
			echo "eco-signoff: $$step passed"; \
		else \
			echo "eco-signoff: $$step FAILED"; \
			failed="$$failed $$step"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-signoff: FAILED:$$failed"; exit 1; fi; \
	echo "eco-signoff: all passed"

eco-signoff-run:
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

eco-signoff-checks:
	CLK_PERIOD_NS=$(ECO_PERIOD_NS) $(MAKE) --no-print-directory signoff-checks FLOW_VARIANT=$(ECO_VARIANT) \
	  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

# Add the last round's row to runs/eco_rounds.csv
eco-row:
	python3 eco/round_row.py --round $(ECO_LAST) --check $(ECO_RESULTS)/eco_check.txt \
	  --report $(ECO_SIGNOFF_OUT)/report.json --csv runs/eco_rounds.csv
