# Brno-IST repair of the routed base

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] incremental_route.tcl]
source [file join [file dirname [info script]] macro_outputs.tcl]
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

# Constrain again on the routed wires
# The port budgets count from the register whose clock arrives nearest the
# mean (at_mean_arrival), which the constraints pick when they are read. Read
# before the extracted wires, they picked it on the estimate: on the first
# build of the refused-start repair the stage read +0.08 ns of hold at
# chain_so[104], and with the register picked on the same routed wires, as
# sign-off picks it, -0.01 ns (sign-off: -0.005 ns). The constraints are read
# again after every read of extracted wires.
proc brno_constrain_routed {} {
  source $::env(BRNO_FUNC_SDC)
  set_propagated_clock [all_clocks]
}

# Report timing and electrical misses at both corners
proc report_misses {when} {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "route_repair: %s %s setup %.3f ns, hold %.3f ns" $when $corner $setup $hold]
  }
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

# Find the worst slack over the corners
proc worst_routed {min_max} {
  set worst {}
  foreach corner $::env(CORNERS) {
    set slack [sta::worst_slack -$min_max -corner $corner]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Scale the placement estimate of changed nets
# The resizer times a net that it changes on its placement estimate until the
# net is routed again. On run 23's first pass a pin swap put _16157_ back on
# its estimate, 0.032 pF against the 0.043 pF of its unchanged routed wire,
# and u_crc.partial[95] lost 0.18 ns. Over that database's nets above 10 fF
# the routed slow-corner wire read 1.07 times the stock estimate at the median
# and 1.33 times at the 90th percentile, which the slow corner now takes. The
# fast corner takes its median, 0.9, so that hold is not judged on a long wire.
foreach {corner scale} {slow 1.33 fast 0.9} {
  set scene [sta::find_scene $corner]
  set resistance [expr {[est::wire_signal_resistance $scene] * $scale}]
  set capacitance [expr {[est::wire_signal_capacitance $scene] * $scale}]
  est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
  est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
}

# Read the extracted routed wires
brno_extract_routed $::env(RESULTS_DIR)/$repair_input $::env(RESULTS_DIR)/${repair_stem}_before
brno_constrain_routed
report_misses "before repair"
set routed_spef ${repair_stem}_before

# Repair until the routed wires meet the targets
# A pass repairs on the extracted wires, routes what it touched and extracts
# the written database again, and that extraction is what the next pass and
# the check below read. A stage without targets runs one pass.
set targets [env_var_exists_and_non_empty REPAIR_SETUP_TARGET]
if {$targets} {
  set setup_target $::env(REPAIR_SETUP_TARGET)
  set hold_target $::env(REPAIR_HOLD_TARGET)
  set passes $::env(REPAIR_PASSES)
} else {
  set passes 1
}

# Write each pass under a scratch name
# The database takes the stage's name only once it meets the targets, so that
# a stage that stopped leaves nothing that make would take as built.
set unchecked $::env(RESULTS_DIR)/${repair_stem}_unchecked.odb
file delete $::env(RESULTS_DIR)/$repair_output
for {set pass 1} {$pass <= $passes} {incr pass} {
  puts "route_repair: pass $pass of at most $passes"

  # Note each cell and net ahead of the repair
  set note [brno_note_design $block]

  # Take out the fill and start incremental global routing
  # The fill is taken out first so that new cells find room, and global
  # routing notes the nets that the repair changes.
  remove_fillers
  global_route -start_incremental

  # Put the estimate under the extracted wires
  # Without an estimate the resizer used wire load models (EST-0027), and a
  # buffer that it put 760 um from a macro input left a 1.07 ns transition
  # there once routed.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${routed_spef}_$corner.spef
  }
  brno_constrain_routed

  # Repair slew and capacitance
  repair_design_helper

  # Repair setup and hold with margins for the new wires
  # Each stage gets its margins from the make target. Hold repaired to
  # 0.08 ns read 0.041 ns once the touched nets were routed, and the flow's
  # margin of 0.05 ns would leave too little. The first stage also builds the
  # headroom that the 7.25 ns revision needs from the base.
  set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(REPAIR_HOLD_MARGIN)
  puts "route_repair: setup margin $::env(SETUP_SLACK_MARGIN) ns, hold margin $::env(HOLD_SLACK_MARGIN) ns"
  repair_timing_helper
  report_misses "pass $pass own timing"

  # Buffer macro outputs that the repair left driving far
  brno_buffer_macro_outputs 150 sg13g2_buf_4 mout_[file tail $repair_stem]_$pass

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
  orfs_write_db $unchecked

  # Time the written database on a fresh extraction
  brno_extract_routed $unchecked $::env(RESULTS_DIR)/${repair_stem}_after
  brno_constrain_routed
  report_misses "after pass $pass"
  set routed_spef ${repair_stem}_after

  # Check the routed slack against the targets
  set setup [worst_routed max]
  set hold [worst_routed min]
  if {!$targets || ($setup >= $setup_target && $hold >= $hold_target)} {
    break
  }
  puts [format "route_repair: routed setup %.3f ns, hold %.3f ns, below the targets of %.3f and %.3f ns" \
    $setup $hold $setup_target $hold_target]
  if {![llength $touched_cells]} {
    utl::error FLW 932 "route_repair: pass $pass changed nothing and the routed slack stays below its targets"
  }
}
if {$pass > $passes} {
  utl::error FLW 933 [format "route_repair: routed setup %.3f ns, hold %.3f ns after %d passes, below the targets of %.3f and %.3f ns" \
    $setup $hold $passes $setup_target $hold_target]
}

# Keep the database that met the targets
file rename -force $unchecked $::env(RESULTS_DIR)/$repair_output
puts "route_repair: stage took [expr {[clock seconds] - $stage_start}] s"
