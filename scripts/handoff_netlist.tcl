# Brno-IST delivered constraints on the delivered netlist

# Link the netlist at the slow corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design brno_ist
read_spef $::env(HANDOFF_SPEF)

# Time it with the mode's delivered constraints
read_sdc $::env(HANDOFF_SDC)
puts "handoff_netlist: setup [format %.3f [sta::worst_slack -max]] ns"
puts "handoff_netlist: hold [format %.3f [sta::worst_slack -min]] ns"
puts "handoff_netlist: setup total [format %.3f [sta::total_negative_slack -max]] ns"
