# Brno-IST clock tree settings

# Clock tree
# Liberty's fanout limit of 8 binds the tree too. Buffers every 200 um and
# clusters of up to 8 sinks within 100 um gave the lowest insertion delay
# (2.8 ns at the slow corner) with the fewest nets over that limit.
export CTS_BUF_DISTANCE = 200
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# The port budgets follow the tree, so timing is repaired in the hook, after
# the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export BRNO_FUNC_SDC = $(FLOW_DIR)/brno_ist_func.sdc

# Timing repair at both corners
# The routed wires read the worst setup paths 0.30 to 0.42 ns slower than the
# placement estimate at the end of this stage (runs 17 and 18), so setup is
# repaired here with 0.3 ns to spare.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.3

# Legalization after placement, with the placement stage's reach
export BRNO_DETAIL_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)
