# Brno-IST ECO round parasitics

source $::env(SCRIPTS_DIR)/load.tcl

# Read the round's start database
puts "eco_extract: reading $::env(ECO_INPUT)"
read_db $::env(ECO_INPUT)
file mkdir $::env(ECO_SPEF_DIR)

# Write the extracted wires at each corner
# The flow's extraction rules are nominal, so the extraction is scaled by
# corner with the factors of the base's repair stage, which brought the
# flow within 16 ps of sign-off at its worst endpoints.
# This runs in a session of its own because extraction strips the router's
# patch shapes from the database that it reads, and the round writes its
# database from a fresh copy.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set scale 1.0
foreach corner $::env(CORNERS) {
  set factor [dict get {slow 1.12 fast 0.945} $corner]
  set step [expr {$factor / $scale}]
  adjust_rc -res_factor $step -cc_factor $step -gndc_factor $step
  set scale $factor
  write_spef $::env(ECO_SPEF_DIR)/$corner.spef
  puts "eco_extract: $corner corner written, scaled by $factor"
}
