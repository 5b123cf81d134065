# Brno-IST flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = brno_ist
export PLATFORM = ihp-sg13g2
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(FLOW_DIR)/brno_ist_func.sdc
export NUM_CORES = 8

# Save memory macros
# The SRAMs' Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, where its
# tables end at 0.064 pF, and repair stops on it (RSZ-0169). The flow reads a
# run-time copy with 0.064 pF, which the Makefile writes to build/flow/lib.
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_LIB_DIR = $(PROJECT_DIR)/build/flow/lib
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)

# Corners
# Synthesis maps at the slow corner, where the clock is judged. The SRAMs'
# fast view is characterised at -55 C, the cells' at -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The area script of ABC maps for delay on this kit, and its buffers are
# removed again at the floorplan so that repair starts from the bare logic.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# Map every register to sg13g2_dfrbp_1, whose scan twin is sg13g2_sdfrbp_1.
export DONT_USE_CELLS = sg13g2_dfrbpq_1 sg13g2_dfrbpq_2

# Floorplan
# The core is sized from the routed database at the first outline, whose
# cells and macros took 2,043,402 um2, 53.2% of its core. At 52% that is
# 3,929,600 um2, which 3576 sites of 0.48 um by 606 rows of 3.78 um
# (1,716.48 x 2,290.68 um) give. Its origin sits on a site and on a row
# boundary counted from the die's origin, and the die around it is exactly
# 4:3 (1,732.5 x 2,310 um).
export DIE_AREA = 0 0 1732.5 2310.0
export CORE_AREA = 7.2 11.34 1723.68 2302.02
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/channels.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.txt
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
# The placement stage erases the platform's tie settings, which the tie
# sharing after global placement needs, so they pass under names of their own.
export BRNO_TIELO_CELL_AND_PORT = $(TIELO_CELL_AND_PORT)
export BRNO_TIEHI_CELL_AND_PORT = $(TIEHI_CELL_AND_PORT)
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
# Cells that repair drops onto the macro column must reach its east edge.
export DETAIL_PLACEMENT_ARGS = -max_displacement {800 200}

# Repair margins
# An A_DOUT load reached 69 fF against 64 on the extracted routed base, so
# repair aims 20% inside Liberty's limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree, routing and fill
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
