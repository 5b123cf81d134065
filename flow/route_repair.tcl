# Brno-IST repair of the routed base

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] incremental_route.tcl]
erase_non_stage_variables route
set repair_input $::env(REPAIR_INPUT)
set repair_output $::env(REPAIR_OUTPUT)
set repair_stem [file rootname $repair_output]
load_design $repair_input 5_1_grt.sdc
set block [ord::get_db_block]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set stage_start [clock seconds]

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

# Report timing and electrical misses at both corners
proc report_misses {when} {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "route_repair: %s %s setup %.3f ns, hold %.3f ns" $when $corner $setup $hold]
  }
  report_check_types -max_slew -max_capacitance -violators
}

# Read the extracted routed wires
brno_extract_routed $::env(RESULTS_DIR)/$repair_input $::env(RESULTS_DIR)/${repair_stem}_before
report_misses "before repair"

# Note each cell and net ahead of the repair
set note [brno_note_design $block]

# Repair slew, capacitance, setup and hold on the extracted wires
# The fill is taken out first so that new cells find room, and global
# routing notes the nets that the repair changes.
remove_fillers
global_route -start_incremental

# Time changed nets on their placed length
# The placement estimate goes in under the extracted wires, so that the
# resizer times each net that it changes on its placed length. Without an
# estimate it used wire load models (EST-0027), and a buffer that it put
# 760 um from a macro input left a 1.07 ns transition there once routed.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${repair_stem}_before_$corner.spef
}
repair_design_helper

# Repair setup and hold with margins for the new wires
# Each pass gets its margins from the make target. Hold repaired to 0.08 ns
# read 0.041 ns once the touched nets were routed, and the flow's margin of
# 0.05 ns would leave too little. Setup repaired to 0.05 ns lost up to
# 0.12 ns once routed: on run 20 the second pass met +0.077 ns on its own
# timing and read -0.045 ns after its route, since a changed net is timed on
# its placed length without the slow corner's extraction factor or the
# router's detours. The first pass also builds the headroom that the 7.25 ns
# revision needs from the base.
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(REPAIR_HOLD_MARGIN)
puts "route_repair: setup margin $::env(SETUP_SLACK_MARGIN) ns, hold margin $::env(HOLD_SLACK_MARGIN) ns"
repair_timing_helper

# Buffer macro outputs that the repair left driving far
source [file join [file dirname [info script]] macro_outputs.tcl]
brno_buffer_macro_outputs 150 sg13g2_buf_4 mout_[file tail $repair_stem]

# Size up the drivers of macro inputs near their transition limit
brno_size_macro_drivers 0.7

# Legalize the new and resized cells around the unchanged ones
set locked [brno_lock_unchanged $block $note]
detailed_placement {*}$::env(BRNO_DETAIL_PLACEMENT_ARGS)
brno_unlock $locked

# Count the touched cells and nets
lassign [brno_touched $block $note] touched_cells touched_nets
set removed 0
dict for {name was} [lindex $note 0] {
  if {[$block findInst $name] eq "NULL" && [lsearch -exact $::env(FILL_CELLS) [lindex $was 0]] < 0} {
    incr removed
  }
}
puts "route_repair: [llength $touched_cells] cells added, resized or moved, $removed removed"
puts "route_repair: [llength $touched_nets] nets touched"

# Route the touched nets
# A pass that touched nothing keeps its wires and only fills the rows again.
set route_start [clock seconds]
set route_args [list -output_drc $::env(REPORTS_DIR)/${repair_stem}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_${repair_stem}.log \
  -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
if {[llength $touched_nets]} {
  brno_incremental_route $touched_nets $route_args
}
puts "route_repair: incremental route took [expr {[clock seconds] - $route_start}] s"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the repaired database
if {![design_is_routed]} {
  utl::error FLW 930 "route_repair: the repaired design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$repair_output

# Time the written database on a fresh extraction
brno_extract_routed $::env(RESULTS_DIR)/$repair_output $::env(RESULTS_DIR)/${repair_stem}_after
report_misses "after repair"
puts "route_repair: stage took [expr {[clock seconds] - $stage_start}] s"
