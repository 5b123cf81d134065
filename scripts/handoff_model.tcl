# Brno-IST hand-off timing model of one corner and mode

# Read one corner only
# With several corners loaded, write_timing_model gives the fast view the slow
# corner's clock-to-output, so every corner gets a session of its own.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_VIEW_SDC)

# Write the model
# The model counts the clock's insertion delay into its arcs, and no source
# latency is set, so none is added on top.
set model $::env(HANDOFF_MODEL)
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name brno_ist $model
puts "handoff_model: model written to $model"

# Measure every port's worst setup and hold slack, derated and nominal
# write_timing_model leaves the derates out of the model, so the nominal
# table is the one that the model must match.
source [file join [file dirname [info script]] handoff_slack.tcl]
write_port_slacks $::env(HANDOFF_SLACKS)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_port_slacks $::env(HANDOFF_SLACKS_NOMINAL)
