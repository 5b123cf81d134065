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

# Size the worst paths at 7.25 ns on the routed wires
# The resizer times every net that it changes on an estimate of its placed
# length, which misses the router's detours and the slow corner's extraction
# factor. On run 21's base a round of pin swaps and sizing read -0.067 ns
# before and +0.159 ns after on its own timing, and -0.081 ns at sign-off.
# Sizing keeps every wire, so after each pass the extracted wires are read
# again and the pass is judged on them. Pin swaps, cloning, buffering and
# buffer removal change the wires and are left out. The target leaves
# 0.08 ns for the reroute of the resized cells' nets.
set target 0.08
for {set pass 1} {$pass <= 6} {incr pass} {
  repair_timing -setup -setup_margin [expr {$target + 0.04}] -max_utilization 60 \
    -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
  eco_report "after sizing pass $pass, on the extracted wires"
  if {[sta::worst_slack -max -corner slow] >= $target} {
    break
  }
}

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
