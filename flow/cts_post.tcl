# Brno-IST clock tree, after the tree

# Time the built tree
set ::clock_tree_built 1
source $::env(BRNO_FUNC_SDC)
estimate_parasitics -placement

# Keep the tree's fanout within Liberty's limit
source [file join [file dirname [info script]] clock_fanout.tcl]

# Move registers left on trunk nets to a leaf
source [file join [file dirname [info script]] clock_strays.tcl]
estimate_parasitics -placement

# Balance the gated branches against the ungated registers
source [file join [file dirname [info script]] gate_balance.tcl]
gate_balance tree

# Add the macro branch and balance the AXI tree
source [file join [file dirname [info script]] clock_branches.tcl]

# Bring early port registers to the mean
source [file join [file dirname [info script]] port_clocks.tcl]
estimate_parasitics -placement

# Buffer the test controls
# Case analysis holds dft_scan_en and dft_test_mode in both modes, and repair
# leaves a constant net alone. Both are freed for one repair_design, which
# then buffers their fanout of about 5,200 scan and clock gate pins.
unset_case_analysis [get_ports dft_scan_en]
unset_case_analysis [get_ports dft_test_mode]
repair_design_helper

# Keep nets from crossing the macros between channels
source [file join [file dirname [info script]] channel_split.tcl]
detailed_placement

# Repair the nets that the split lengthened
# A split net's driver still reaches the channel mouth, up to 780 um away,
# and an unrepaired sg13g2_sdfrbp_1 there gave macro A_DIN slews of 2.1 ns.
# Single-size gates (sg13g2_xnor2_1, sg13g2_a22oi_1) also drove wires of up to
# 650 um within Liberty's limits, with routed transitions of 1.5 to 2.8 ns and
# 1.55 ns of delay on the worst path of run 18. Within this stage, every net
# is held to a 1.2 ns transition, so that such a wire gets a buffer.
estimate_parasitics -placement
set_max_transition 1.2 [current_design]
repair_design_helper
detailed_placement

# Balance the gated branches again, since split buffers joined the tree
gate_balance split
detailed_placement

# Count port budgets from the tree that now stands
source $::env(BRNO_FUNC_SDC)
estimate_parasitics -placement

# Buffer macro outputs that drive far
# Their read registers now stand where they will be routed, and the resizer
# leaves a net that a macro drives alone.
source [file join [file dirname [info script]] macro_outputs.tcl]
brno_buffer_macro_outputs 150 sg13g2_buf_4 mout_cts
detailed_placement
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement

# Return the transition limit to Liberty's for the later stages
set_max_transition 10 [current_design]
check_placement -verbose
