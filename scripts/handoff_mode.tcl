# Brno-IST hand-off constraints of one mode

# Read the final database at the slow corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints as the tree is built
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# Write them with every port budget resolved
# The flow's SDC counts each budget from the register at the mean clock
# arrival, which write_sdc names as the -reference_pin.
set mode $::env(HANDOFF_MODE)
set written $::env(HANDOFF_SDC_OUT)
write_sdc -no_timestamp -digits 4 $written
puts "handoff_mode: $mode constraints written to $written"

# Write the view constraints for the timing models
# A timing model has no registers to refer to, so its budgets count from the
# clock edge at the port. The driving cell is left out, because
# write_timing_model would count its delay into every arc. The design is not
# named, so that a wrapper around the model can read the same file.
set stream [open $written]
set lines [split [read $stream] "\n"]
close $stream
set view [open $::env(HANDOFF_VIEW_SDC) w]
set dropped 0
set referenced 0
foreach line $lines {
  if {[string match "current_design *" $line]} {
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  incr referenced [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line]
  puts $view $line
}
close $view
puts "handoff_mode: $mode view constraints written, $dropped driving cells dropped, $referenced reference pins dropped"
if {$referenced == 0} {
  puts "Error: no port budget of $written names a reference pin"
  exit 1
}

# Write the abstract and the netlist once, in the functional session
# The flow's final netlist leaves out the antenna diodes, which the GDS and the
# parasitics hold, so the netlist is written from the database again, without
# the filler cells.
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "handoff_mode: abstract written to $::env(HANDOFF_LEF)"
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $::env(HANDOFF_NETLIST)
  puts "handoff_mode: netlist written to $::env(HANDOFF_NETLIST) without [llength $fillers] filler masters"
}
