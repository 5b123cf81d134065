# Brno-IST ECO round 1

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_DIR)/round_steps.tcl

eco_load
eco_report "before round 1"
eco_snapshot

# Free the rows and start noting the nets that change
remove_fillers
global_route -start_incremental

# Time changed nets on their placed length
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# Repair setup on the worst paths at 7.25 ns
# The changed nets are timed on estimated wires until they are routed. On the
# base of run 14 a margin of 0.05 ns read +0.105 ns here and -0.002 ns at
# sign-off, so the margin is 0.15 ns. Buffering is left out: on the base of
# run 19 the resizer's buffer trees came from the global routes that the
# incremental router reads back, one of them reached only one of its three
# pins, and repair_timing stopped (RSZ-0074).
repair_timing -setup -setup_margin 0.15 -max_utilization 60 -skip_buffering -verbose
eco_report "after setup repair"

# Repair hold where the resized cells took it below the margin
# A margin of 0.03 ns has been enough at sign-off on this kit, and a wider one
# would add buffers on every endpoint that the base left just above it.
if {[sta::worst_slack -min -corner fast] < 0.03} {
  repair_timing -hold -hold_margin 0.03 -max_utilization 60 -verbose
  eco_report "after hold repair"
}

# Legalize, record and route the changes
eco_legalize
set touched [eco_touched]
eco_record $touched
eco_finish [eco_touched_nets $touched]
