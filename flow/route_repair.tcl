# Brno-IST repair of the routed base

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Drop the channel fences
# Every cell stands in its place by now, and the placer keeps cells that
# belong to no fence out of a fenced channel. With the fences in place, a hold
# buffer for a macro pin went 594 um away to the channel's mouth, which left
# a 1.26 ns slew at the pin, and diodes for gates deep in a channel found no
# site within repair_antennas' reach (DPL-0036).
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Time the routed tree against the constraints
set ::clock_tree_built 1
source $::env(BRNO_FUNC_SDC)
set_propagated_clock [all_clocks]

# Read the extracted wires at each corner
# The flow's extraction rules are nominal, and sign-off reads the slow corner
# with about 11% more resistance and capacitance and the fast corner with 11%
# less. Scaled so, the worst setup path of the first repaired base read
# -0.15 ns here against sign-off's -0.18 ns, where the nominal wires gave
# +0.25 ns.
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set scale 1.0
  foreach corner $::env(CORNERS) {
    set factor [dict get {slow 1.11 fast 0.89} $corner]
    set step [expr {$factor / $scale}]
    adjust_rc -res_factor $step -cc_factor $step -gndc_factor $step
    set scale $factor
    set spef $::env(RESULTS_DIR)/5_4_repair_${name}_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

# Report timing and electrical misses at both corners
proc report_misses {when} {
  puts "route_repair: $when"
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "route_repair: %s %s setup %.3f ns, hold %.3f ns" $when $corner $setup $hold]
  }
  report_check_types -max_slew -max_capacitance -violators
}

extract_routed before
report_misses "before repair"

# Note each cell's master and place
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew, capacitance, setup and hold on the extracted wires
# The placer's fill is taken out first, so that new cells find room, and
# global routing notes the nets that the repair changes.
remove_fillers
global_route -start_incremental
repair_design_helper

# Repair setup and hold with margins for the new route
# Routing every net again moves slack by several tens of picoseconds. With
# the flow's hold margin of 0.05 ns, the first repaired base read -0.02 ns of
# hold after its new route.
set ::env(SETUP_SLACK_MARGIN) 0.05
set ::env(HOLD_SLACK_MARGIN) 0.08
repair_timing_helper

# Legalize the new and resized cells
detailed_placement {*}$::env(BRNO_DETAIL_PLACEMENT_ARGS)

# Count the touched cells
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
    incr touched
  }
}
set removed 0
dict for {name was} $placed {
  if {[$block findInst $name] eq "NULL" && [lsearch -exact $::env(FILL_CELLS) [lindex $was 0]] < 0} {
    incr removed
  }
}
puts "route_repair: $touched cells added, resized or moved, $removed removed"

# Clear every signal wire and route again from the guides
# Read back into the router, this kit's routed wires gave 87 diagonal
# segments (DRT-1010), and with 3,982 suspect nets cleared the first pass
# stood at 439,000 violations by 30%. Routing every net again from its guide
# costs one full detailed route, and only the repaired nets get new guides.
set cleared 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "route_repair: $cleared signal wires cleared"

# Route every net
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_repair.log \
  -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

# Repair antennas
# repair_antennas legalizes its diodes within 240 um, and a diode for a gate
# deep in a full pin channel found no site there (DPL-0036). Such a diode is
# legalized again with the reach that the channels need.
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  if {[catch {repair_antennas} message]} {
    puts "route_repair: repair_antennas stopped ($message), diodes legalized with a longer reach"
    detailed_placement {*}$::env(BRNO_DETAIL_PLACEMENT_ARGS)
  }
  detailed_route {*}$route_args
  incr rounds
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the repaired database
# Extraction strips the router's patch shapes from the wires (61,000 of them,
# which then read as Metal2 to Metal4 minimum-area errors). A second scaled
# extraction in the same session read -1.235 ns of setup where a fresh one
# read -0.29 ns, so the repaired wires are judged by the final report and
# sign-off, not here.
if {![design_is_routed]} {
  utl::error FLW 930 "route_repair: the repaired design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_repair.odb
