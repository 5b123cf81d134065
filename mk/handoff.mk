# Hand-off views

# Each revision is written from its own routed database and its own sign-off
# output, whose parasitics are the ones delivered. The ECO revision's sign-off
# output is expected under SIGNOFF_OUT_eco.
HANDOFF_VARIANTS ?= base eco
HANDOFF_OUT ?= build/handoff
HANDOFF_MANIFESTS ?= runs
HANDOFF_JOBS ?= 4
# The models match the flat design's nominal slack within 0.06 ns on run 14,
# while a model that mixes corners is off by about 1 ns.
HANDOFF_TOLERANCE ?= 0.1
HANDOFF_LEF_CASE ?=
HANDOFF_PERIOD_base ?= 7.52
HANDOFF_PERIOD_eco ?= 7.25
SIGNOFF_OUT_base ?= build/signoff/brno_ist
SIGNOFF_OUT_eco ?= build/signoff/brno_ist_eco

HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM_TYP = $(foreach macro,256x64 256x48,$(FLOW_WORK)/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_typ_1p20V_25C.lib)
HANDOFF_LIBS_slow = $(HANDOFF_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(filter %_slow_1p08V_125C.lib,$(SRAM_LIBS))
HANDOFF_LIBS_typ = $(HANDOFF_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(HANDOFF_SRAM_TYP)
HANDOFF_LIBS_fast = $(HANDOFF_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(filter %_fast_1p32V_m55C.lib,$(SRAM_LIBS))

.PHONY: handoff handoff-views handoff-readback

# Write, read back and list the views of every revision
# A revision without its database or sign-off output fails the target, and the
# other revisions are still written.
handoff: sram-libs $(HANDOFF_SRAM_TYP)
	@failed=""; \
	for variant in $(HANDOFF_VARIANTS); do \
		echo "handoff: $$variant started"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory handoff-views HANDOFF_VARIANT=$$variant && \
		   $(MAKE) --no-print-directory handoff-readback HANDOFF_VARIANT=$$variant && \
		   $(PYTHON_EXE) scripts/handoff_manifest.py --views $(HANDOFF_OUT)/$$variant \
		     --variant $$variant --manifest $(HANDOFF_MANIFESTS)/handoff_$$variant.manifest; then \
			echo "handoff: $$variant passed in $$(( $$(date +%s) - start )) s"; \
		else \
			echo "handoff: $$variant FAILED after $$(( $$(date +%s) - start )) s"; \
			failed="$$failed $$variant"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: FAILED:$$failed"; exit 1; fi; \
	echo "handoff: all revisions written"

# Write one revision's views
handoff-views:
	@test -n "$(HANDOFF_VARIANT)" || { echo "handoff-views: HANDOFF_VARIANT is not set"; exit 1; }
	@test -n "$(HANDOFF_PERIOD_$(HANDOFF_VARIANT))" || \
	  { echo "handoff-views: no clock period for revision $(HANDOFF_VARIANT)"; exit 1; }
	$(PYTHON_EXE) scripts/handoff_views.py --variant $(HANDOFF_VARIANT) \
	  --results $(FLOW_WORK)/results/ihp-sg13g2/brno_ist/$(HANDOFF_VARIANT) \
	  --signoff $(SIGNOFF_OUT_$(HANDOFF_VARIANT)) --period $(HANDOFF_PERIOD_$(HANDOFF_VARIANT)) \
	  --out $(HANDOFF_OUT)/$(HANDOFF_VARIANT) --jobs $(HANDOFF_JOBS) \
	  --libs-slow "$(HANDOFF_LIBS_slow)" --libs-typ "$(HANDOFF_LIBS_typ)" --libs-fast "$(HANDOFF_LIBS_fast)" \
	  --sdc-func flow/brno_ist_func.sdc --sdc-shift flow/brno_ist_shift.sdc

# Read one revision's views back
# A case from tests/cases can damage a copy of the abstract, for example
# make handoff-readback HANDOFF_VARIANT=base HANDOFF_LEF_CASE=tests/cases/handoff_lef_swapped.py
handoff-readback:
	@test -n "$(HANDOFF_VARIANT)" || { echo "handoff-readback: HANDOFF_VARIANT is not set"; exit 1; }
	$(if $(HANDOFF_LEF_CASE),$(PYTHON_EXE) $(HANDOFF_LEF_CASE) $(HANDOFF_OUT)/$(HANDOFF_VARIANT)/brno_ist.lef \
	  $(HANDOFF_OUT)/$(HANDOFF_VARIANT)/work/case.lef)
	$(PYTHON_EXE) scripts/handoff_readback.py --views $(HANDOFF_OUT)/$(HANDOFF_VARIANT) \
	  --pin-order flow/pin_order.txt --tolerance $(HANDOFF_TOLERANCE) --jobs $(HANDOFF_JOBS) \
	  --libs-slow "$(HANDOFF_LIBS_slow)" \
	  $(if $(HANDOFF_LEF_CASE),--lef $(HANDOFF_OUT)/$(HANDOFF_VARIANT)/work/case.lef)
