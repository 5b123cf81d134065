# Brno-IST timing model read back

# Link the model under a wrapper of the same ports
read_liberty $::env(HANDOFF_MODEL)
read_verilog $::env(HANDOFF_WRAPPER)
link_design brno_ist_view

# Time it with the constraints that wrote it
read_sdc $::env(HANDOFF_VIEW_SDC)
source [file join [file dirname [info script]] handoff_slack.tcl]
write_port_slacks $::env(HANDOFF_SLACKS)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_port_slacks $::env(HANDOFF_SLACKS_NOMINAL)
