# Spare cells

SPARES_DB ?= $(RESULTS)/6_final.odb
SPARES_PNG ?= doc/spares.png
SPARES_OPENROAD = openroad -python -no_init -no_splash -threads 1 -exit

.PHONY: spares spares-picture

# Report the spares by kind and region, and check their places, ties and flags
# A case from tests/cases can damage a copy first, as for eco-check, e.g.
# make spares SPARES_DB=build/flow/results/ihp-sg13g2/brno_ist/base/3_place.odb \
#   SPARES_CASE=tests/cases/eco_spare_released.tcl
SPARES_CASE ?=
spares:
	@db=$(SPARES_DB); \
	if [ -n "$(SPARES_CASE)" ]; then \
	  db=$(FLOW_WORK)/spares_case.odb; \
	  echo "spares: applying $(SPARES_CASE) to a copy of $(SPARES_DB)"; \
	  CASE_DB=$(SPARES_DB) CASE_OUT=$$db openroad -no_init -no_splash -threads 1 -exit $(SPARES_CASE) || exit 1; \
	fi; \
	$(SPARES_OPENROAD) scripts/spare_report.py --db $$db

# Draw the spare groups over the macros and channel fences
spares-picture:
	$(SPARES_OPENROAD) scripts/spare_report.py --db $(SPARES_DB) --png $(SPARES_PNG)
