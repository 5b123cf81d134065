# Brno-IST flow slack at sign-off's worst endpoints

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow incremental_route.tcl]
load_design $::env(BRNO_CORRELATE_ODB) $::env(BRNO_CORRELATE_SDC)

# Time the routed tree as the repair stage does
set ::clock_tree_built 1
source $::env(BRNO_FUNC_SDC)
set_propagated_clock [all_clocks]

# Read the endpoints
set endpoints {}
set file [open $::env(BRNO_ENDPOINTS)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] corner delay pin
  lappend endpoints [list $corner $delay $pin]
}
close $file
puts "correlate_slack: [llength $endpoints] endpoints"

# Find one pin or port by its exact name
proc find_endpoint {name} {
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $pattern]
  }

  # Search a bus pin of a macro among its cell's pins
  # A pattern does not match a bus bit such as A_DIN[29].
  if {[llength $pins] == 0 && [regexp {^(.*)/([^/]+)$} $name -> cell_name]} {
    set cell_pattern [string map {[ \\[ ] \\] * \\* ? \\?} $cell_name]
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $cell_pattern]] {
      if {[get_full_name $pin] eq $name} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] != 1} {
    error "correlate_slack: endpoint $name matches [llength $pins] objects"
  }
  return $pins
}

# Report each endpoint's slack at each wire scale
set output [open $::env(BRNO_FLOW_SLACK) w]
set prefix $::env(OBJECTS_DIR)/correlate
foreach {name factors} [list nominal {slow 1.0 fast 1.0} scaled {slow 1.12 fast 0.945}] {
  brno_extract_routed $::env(RESULTS_DIR)/$::env(BRNO_CORRELATE_ODB) ${prefix}_$name $factors

  # Pick the port budgets' reference registers on these wires, as the repair
  # stage and sign-off do
  source $::env(BRNO_FUNC_SDC)
  set_propagated_clock [all_clocks]
  foreach endpoint $endpoints {
    lassign $endpoint corner delay pin
    set paths [find_timing_paths -to [find_endpoint $pin] -corner $corner -path_delay $delay]
    if {[llength $paths] == 0} {
      error "correlate_slack: no path to $pin at $corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $output [join [list $name [dict get $factors $corner] $corner $delay $pin $slack] "\t"]
  }
  puts "correlate_slack: $name wires timed"
}
close $output
