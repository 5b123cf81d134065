# Brno-IST routing and fill settings

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
# Repair after global routing legalizes its buffers inside repair_design,
# with the placer's default reach of 240 um, which can't take a buffer off
# the macro column, and the stage stopped there (DPL-0036). Timing is
# repaired after the tree, and what global routing parasitics change is
# left to the routed database's ECO.
export SKIP_INCREMENTAL_REPAIR = 1

# Antenna repair after routing
# The routed database's repair stage routes the nets that it touched and
# repairs antennas after that route, so the flow's detailed route leaves
# antennas to that stage, which routes once for both.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Fill without decap cells, which break the Metal1 rules of this kit
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
