# Flow slack against sign-off's at its worst endpoints

CORRELATE_SIGNOFF ?= $(SIGNOFF_OUT)/timing/func
CORRELATE_WORK = $(FLOW_WORK)/correlate
CORRELATE_DB ?= 6_final.odb

.PHONY: correlate

# Time sign-off's worst 20 setup and 20 hold endpoints in the flow
# A timing folder with too few endpoints, such as tests/cases/correlate_short,
# stops the first step.
correlate:
	mkdir -p $(CORRELATE_WORK)
	$(PYTHON_EXE) scripts/correlate_slack.py endpoints --signoff $(CORRELATE_SIGNOFF) \
	  --endpoints $(CORRELATE_WORK)/endpoints.tsv
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/correlate_slack.tcl RUN_LOG_NAME_STEM=correlate_slack \
	  BRNO_CORRELATE_ODB=$(CORRELATE_DB) BRNO_CORRELATE_SDC=6_final.sdc \
	  BRNO_ENDPOINTS=$(abspath $(CORRELATE_WORK))/endpoints.tsv BRNO_FLOW_SLACK=$(abspath $(CORRELATE_WORK))/flow_slack.tsv
	$(PYTHON_EXE) scripts/correlate_slack.py compare --signoff $(CORRELATE_SIGNOFF) \
	  --endpoints $(CORRELATE_WORK)/endpoints.tsv --flow $(CORRELATE_WORK)/flow_slack.tsv
