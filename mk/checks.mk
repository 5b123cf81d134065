# Layout target checks

CHECKS_WORK = $(CURDIR)/build/checks
CHECKS_OPENROAD = openroad -no_init -no_splash -threads 3 -exit
# Write the flow's settings beside the checks, so that build/flow is only read
# Their vars.sh holds a line that no shell accepts, so only the lines needed
# are taken from it.
CHECKS_ORFS = $(MAKE) --no-print-directory -C $(CHECKS_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CHECKS_WORK)/orfs FLOW_VARIANT=$(FLOW_VARIANT)
CHECKS_VARS = $(CHECKS_WORK)/orfs/objects/ihp-sg13g2/brno_ist/$(FLOW_VARIANT)/vars.sh

# Check the final database unless CHECK_DB is given
CHECKS_DB = $(if $(filter command line environment,$(origin CHECK_DB)),$(CHECK_DB),$(RESULTS)/6_final.odb)

CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_SDC_func ?= flow/brno_ist_func.sdc
CLOCK_SDC_shift ?= flow/brno_ist_shift.sdc
CLOCK_SPEF_slow ?=
CLOCK_SPEF_fast ?=
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow fast

.PHONY: checks-vars check-final clock-tree

checks-vars:
	@mkdir -p $(CHECKS_WORK)
	$(CHECKS_ORFS) vars >/dev/null

# Hold the final database to the floorplan, layer and clock lead targets
# The lead is judged in the functional mode at the slow corner, and clock-tree
# measures the other modes and corners. Both checks run even after a failure,
# and the target fails at the end.
check-final: checks-vars
	@status=0; \
	$(CHECKS_OPENROAD) -python scripts/check_floorplan.py --stage final --db $(CHECKS_DB) \
	  --pin-order flow/pin_order.txt --vars $(CHECKS_VARS) || status=1; \
	$(MAKE) --no-print-directory clock-tree CLOCK_DB=$(CHECKS_DB) CLOCK_MODES=func CLOCK_CORNERS=slow || status=1; \
	if [ $$status -ne 0 ]; then echo "check-final: FAILED"; else echo "check-final: passed"; fi; \
	exit $$status

# Measure the clock tree in each mode at each corner
# Each session's log and report go to build/checks, and the table of all
# sessions is printed at the end. A case from tests/cases damages a copy of
# the database first, for example
# make clock-tree CLOCK_CASE=tests/cases/clock_antenna_diode.tcl
CLOCK_CASE ?=

clock-tree: checks-vars
	@eval "$$(grep -E '^export (PLATFORM_DIR|SLOW_LIB_FILES|FAST_LIB_FILES)=' $(CHECKS_VARS))"; status=0; \
	db=$(CLOCK_DB); \
	if [ -n "$(CLOCK_CASE)" ]; then \
	  db=$(CHECKS_WORK)/clock_case.odb; \
	  echo "clock-tree: applying $(CLOCK_CASE) to a copy of $(CLOCK_DB)"; \
	  CASE_DB=$(CLOCK_DB) CASE_OUT=$$db openroad -no_init -no_splash -threads 1 -exit $(CLOCK_CASE) || exit 1; \
	fi; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    case $$mode in func) sdc="$(CLOCK_SDC_func)";; shift) sdc="$(CLOCK_SDC_shift)";; esac; \
	    case $$corner in slow) libs="$$SLOW_LIB_FILES"; spef="$(CLOCK_SPEF_slow)";; \
	                     fast) libs="$$FAST_LIB_FILES"; spef="$(CLOCK_SPEF_fast)";; esac; \
	    stem=$(CHECKS_WORK)/clock_$${mode}_$$corner; \
	    rm -f $$stem.rpt $$stem.summary; \
	    echo "clock-tree: $$mode $$corner started on $$db"; \
	    start=$$(date +%s); \
	    CLOCK_DB=$$db CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC="$$sdc" CLOCK_LIBS="$$libs" \
	      CLOCK_SPEF="$$spef" CLOCK_RC="$$PLATFORM_DIR/setRC.tcl flow/clock_layers.tcl" CLOCK_REPORT=$$stem.rpt \
	      $(CHECKS_OPENROAD) scripts/clock_tree.tcl > $$stem.log 2>&1 || status=1; \
	    grep '^clock_tree: ' $$stem.log || { echo "clock-tree: $$mode $$corner gave no result, see $$stem.log"; status=1; }; \
	    echo "clock-tree: $$mode $$corner ended after $$(( $$(date +%s) - start )) s"; \
	  done; \
	done; \
	echo; \
	printf '%-6s %-5s %-10s %-9s %7s %7s %7s %7s %15s %9s %9s %7s %s\n' mode corner parasitics clock \
	  min mean max skew lead macro_slew port_off fanout result; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  cat $(CHECKS_WORK)/clock_$${mode}_$$corner.summary 2>/dev/null || \
	    printf '%-6s %-5s no result\n' $$mode $$corner; \
	done; done; \
	echo "(times in ns)"; \
	if [ $$status -ne 0 ]; then echo "clock-tree: FAILED"; else echo "clock-tree: passed"; fi; \
	exit $$status
