# Brno-IST build

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/brno_ist/$(FLOW_VARIANT)
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/brno_ist/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)
OPENROAD = openroad -no_init -no_splash -threads 8 -exit
NUM_CORES_MAP = 8
PYTHON_EXE ?= python3

# Flow stages
.PHONY: synth floorplan place cts route final check-place check-floorplan paths congestion congestion-map picture cell-count clean-flow

synth: sram-libs restamp
	$(ORFS) synth

floorplan: sram-libs restamp stale-floorplan
	$(ORFS) floorplan

place: sram-libs restamp stale-floorplan stale-place
	$(ORFS) place
	$(MAKE) --no-print-directory check-place
	FLOW_VARIANT=$(FLOW_VARIANT) scripts/restamp.sh record

cts: sram-libs restamp stale-floorplan stale-place stale-cts
	$(ORFS) cts
	FLOW_VARIANT=$(FLOW_VARIANT) scripts/restamp.sh record

route: sram-libs restamp stale-floorplan stale-place stale-cts stale-route
	$(ORFS) route
	$(MAKE) --no-print-directory route-repair
	FLOW_VARIANT=$(FLOW_VARIANT) scripts/restamp.sh record

final: sram-libs restamp stale-floorplan stale-place stale-cts stale-route
	$(ORFS) route
	$(MAKE) --no-print-directory route-repair
	$(ORFS) finish
	FLOW_VARIANT=$(FLOW_VARIANT) scripts/restamp.sh record

# Repair the routed database on its extracted wires
# The first stage repairs setup to 0.3 ns, the margin of the tree stage, in
# one pass. The second repairs to 0.2 ns and then holds the database that it
# writes, extracted again after its incremental route, to 0.15 ns of setup and
# 0.02 ns of hold at both corners, with up to three passes, and stops the
# build where they are not met. The last database takes the place of
# 5_route.odb, from which the flow's final stage starts.
.PHONY: route-repair
route-repair: $(RESULTS)/5_5_repair.odb

REPAIR_SCRIPTS = flow/route_repair.tcl flow/incremental_route.tcl flow/macro_outputs.tcl flow/clock_antennas.tcl

$(RESULTS)/5_4_repair.odb: $(RESULTS)/5_3_fillcell.odb $(REPAIR_SCRIPTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_repair \
	  REPAIR_INPUT=5_3_fillcell.odb REPAIR_OUTPUT=5_4_repair.odb \
	  REPAIR_SETUP_MARGIN=0.3 REPAIR_HOLD_MARGIN=0.08

$(RESULTS)/5_5_repair.odb: $(RESULTS)/5_4_repair.odb $(REPAIR_SCRIPTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_5_repair \
	  REPAIR_INPUT=5_4_repair.odb REPAIR_OUTPUT=5_5_repair.odb \
	  REPAIR_SETUP_MARGIN=0.2 REPAIR_HOLD_MARGIN=0.08 \
	  REPAIR_SETUP_TARGET=0.15 REPAIR_HOLD_TARGET=0.02 REPAIR_PASSES=3
	cp $@ $(RESULTS)/5_route.odb

# Keep the built stages of a fresh checkout whose inputs are unchanged
.PHONY: restamp
restamp:
	FLOW_VARIANT=$(FLOW_VARIANT) scripts/restamp.sh

# Write the SRAMs' run-time Liberty
# Their A_DOUT max_capacitance of 6.4e-14 pF becomes the 0.064 pF at which
# their tables end.
SRAM_LIBS = $(foreach view,256x64_c2_bm_bist_slow_1p08V_125C 256x48_c2_bm_bist_slow_1p08V_125C \
  256x64_c2_bm_bist_fast_1p32V_m55C 256x48_c2_bm_bist_fast_1p32V_m55C,$(FLOW_WORK)/lib/RM_IHPSG13_1P_$(view).lib)

.PHONY: sram-libs
sram-libs: $(SRAM_LIBS)

$(FLOW_WORK)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q "max_capacitance : 0.064" $@

# Restart at the stage whose inputs changed
# ORFS tracks the RTL, the SDC and most stage scripts itself, but not every hook
# script. A hook newer than a stage's database deletes that database, so that
# ORFS runs again from there.
FLOORPLAN_INPUTS = flow/config.mk flow/make_tracks.tcl flow/fastroute.tcl flow/floorplan.tcl \
  $(wildcard flow/scan_replace.tcl)
MACRO_INPUTS = flow/pins.tcl flow/pin_order.txt
TAPCELL_INPUTS = flow/rows.tcl flow/channels.tcl
PLACE_INPUTS = flow/global_place.tcl $(wildcard flow/scan_stitch.tcl) flow/tie_share.tcl flow/spares.tcl
DETAIL_PLACE_INPUTS = flow/detail_place.tcl
ROUTE_INPUTS = flow/route.mk flow/grt_pre.tcl flow/grt_post.tcl flow/clock_layers.tcl flow/clock_antennas.tcl
CTS_INPUTS = flow/cts.mk flow/cts_pre.tcl flow/clock_layers.tcl flow/cts_post.tcl flow/clock_branches.tcl flow/clock_fanout.tcl \
  flow/fence_join.tcl flow/channel_split.tcl flow/port_clocks.tcl flow/gate_balance.tcl flow/macro_outputs.tcl flow/clock_strays.tcl flow/brno_ist_func.sdc

.PHONY: stale-floorplan stale-place stale-cts stale-route
stale-floorplan: $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb $(RESULTS)/2_3_floorplan_tapcell.odb
stale-place: $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_5_place_dp.odb
stale-cts: $(RESULTS)/4_1_cts.odb
stale-route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/2_1_floorplan.odb: $(FLOORPLAN_INPUTS)
	rm -f $@

$(RESULTS)/2_2_floorplan_macro.odb: $(MACRO_INPUTS)
	rm -f $@

$(RESULTS)/2_3_floorplan_tapcell.odb: $(TAPCELL_INPUTS)
	rm -f $@

$(RESULTS)/3_3_place_gp.odb: $(PLACE_INPUTS)
	rm -f $@

$(RESULTS)/3_5_place_dp.odb: $(DETAIL_PLACE_INPUTS)
	rm -f $@

$(RESULTS)/4_1_cts.odb: $(CTS_INPUTS)
	rm -f $@

$(RESULTS)/5_1_grt.odb: $(ROUTE_INPUTS)
	rm -f $@

# Gate the placed database
# Each mode's constraints are read on their own, then the layout is checked.
# A case from tests/cases can be added to a mode, for example
# make check-place SDC_func="flow/brno_ist_func.sdc tests/cases/unmatched_name.sdc"
CHECK_DB ?= $(RESULTS)/3_place.odb
SDC_func ?= flow/brno_ist_func.sdc
SDC_shift ?= flow/brno_ist_shift.sdc

check-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_func \
	  CHECK_DB=$(abspath $(CHECK_DB)) CHECK_SDC="$(abspath $(SDC_func))"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_shift \
	  CHECK_DB=$(abspath $(CHECK_DB)) CHECK_SDC="$(abspath $(SDC_shift))"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_layout.tcl RUN_LOG_NAME_STEM=check_layout \
	  CHECK_DB=$(abspath $(CHECK_DB))

# Hold the placed database to the floorplan and scan targets
# PRE_SCAN=1 accepts a design whose chains are not stitched yet.
check-floorplan:
	$(ORFS) vars >/dev/null
	$(OPENROAD) -python scripts/check_floorplan.py --db $(CHECK_DB) --pin-order flow/pin_order.txt \
	  --vars $(FLOW_WORK)/objects/ihp-sg13g2/brno_ist/$(FLOW_VARIANT)/vars.sh $(if $(PRE_SCAN),--pre-scan)

# Count the synthesized cells by type, without the buffers that ABC inserts
cell-count:
	CELL_COUNT_FILE=$(FLOW_WORK)/synth_cells.txt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count

# Report the worst paths of the placed database at the functional constraints
paths:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths \
	  PATHS_DB=$(abspath $(CHECK_DB)) PATHS_SDC=$(abspath $(SDC_func)) PATHS_FILE=$(FLOW_WORK)/worst_paths.txt

# Route the placed database globally, for its congestion estimate
congestion:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/global_route_trial.tcl RUN_LOG_NAME_STEM=global_route_trial \
	  CHECK_DB=$(abspath $(CHECK_DB)) CONGESTION_FILE=$(FLOW_WORK)/congestion.rpt

# Draw the global route congestion of the clock tree database
# The map is the usage of each gcell, in percent of its capacity, on all
# routing layers together, from the flow's global route settings.
MAP_DB ?= $(RESULTS)/4_cts.odb
MAP_PNG ?= doc/congestion.png
congestion-map:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/congestion_map.tcl RUN_LOG_NAME_STEM=congestion_map \
	  OPENROAD_CMD="openroad -gui -no_init -threads $(NUM_CORES_MAP)" \
	  MAP_DB=$(abspath $(MAP_DB)) MAP_CSV=$(FLOW_WORK)/congestion_map.csv
	$(PYTHON_EXE) scripts/heatmap_png.py $(FLOW_WORK)/congestion_map.csv $(MAP_PNG) --scale 1

# Draw the placed design for the README
picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(CHECK_DB) doc/layout.png

clean-flow:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/brno_ist/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/logs/ihp-sg13g2/brno_ist/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/ihp-sg13g2/brno_ist/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/objects/ihp-sg13g2/brno_ist/$(FLOW_VARIANT)

# Project targets kept beside the flow
include $(wildcard mk/*.mk)
