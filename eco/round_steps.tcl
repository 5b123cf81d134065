# Brno-IST ECO round steps

namespace eval ::eco {
  variable block
  variable placed {}
  variable inputs {}
  variable pins {}
}

# Map each signal input pin of a cell to its net's name
proc eco_input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $nets
}

# Read the round's start database at both corners with its wires
proc eco_load {} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  puts "eco: reading $::env(ECO_INPUT)"
  read_db $::env(ECO_INPUT)
  set ::eco::block [ord::get_db_block]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Time the routed tree at the revision's period
  # The wires are read before the constraints, so that the port budgets'
  # reference registers are picked on the routed wires, as sign-off picks them.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
  set ::clock_tree_built 1
  source $::env(BRNO_FUNC_SDC)
  set_propagated_clock [all_clocks]
  puts "eco: clk period [get_property [get_clocks clk] period] ns"
}

# Report setup at the slow corner and hold at the fast corner
proc eco_report {when} {
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set setup_total [sta::total_negative_slack -max -corner slow]
  set hold_total [sta::total_negative_slack -min -corner fast]
  puts [format "eco: %s: setup slow WNS %.3f ns TNS %.3f ns, hold fast WNS %.3f ns TNS %.3f ns" \
    $when $setup $setup_total $hold $hold_total]
  report_check_types -max_slew -max_capacitance -violators
}

# Count an instance as the specification's ECO section does
proc eco_counted {inst} {
  expr {[[$inst getMaster] getType] in {CORE CORE_ANTENNACELL}}
}

# Note each counted cell's master and place, and each signal net's pins
proc eco_snapshot {} {
  set ::eco::placed {}
  set ::eco::inputs {}
  foreach inst [$::eco::block getInsts] {
    if {[eco_counted $inst]} {
      dict set ::eco::placed [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      dict set ::eco::inputs [$inst getName] [eco_input_nets $inst]
    }
  }
  set ::eco::pins {}
  foreach net [$::eco::block getNets] {
    if {![$net isSpecial]} {
      dict set ::eco::pins [$net getName] [eco_net_pins $net]
    }
  }
  puts "eco: [dict size $::eco::placed] cells and [dict size $::eco::pins] signal nets noted"
}

proc eco_net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  lsort $names
}

# List the counted cells that differ from the snapshot, each once
proc eco_touched {} {
  set touched {}
  set present {}
  foreach inst [$::eco::block getInsts] {
    if {![eco_counted $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    set master [[$inst getMaster] getName]
    if {![dict exists $::eco::placed $name]} {
      lappend touched [list added $name - $master]
      continue
    }
    set was [dict get $::eco::placed $name]
    if {[lindex $was 0] ne $master} {
      lappend touched [list resized $name [lindex $was 0] $master]
    } elseif {[lrange $was 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend touched [list moved $name $master $master]
    } else {
      # Count a pin swap: the same nets, exchanged between the inputs
      set before [dict get $::eco::inputs $name]
      set after [eco_input_nets $inst]
      if {$before ne $after && [lsort [dict values $before]] eq [lsort [dict values $after]]} {
        lappend touched [list rewired $name $master $master]
      }
    }
  }
  dict for {name was} $::eco::placed {
    if {![dict exists $present $name]} {
      lappend touched [list removed $name [lindex $was 0] -]
    }
  }
  return $touched
}

# Legalize the new and resized cells, with every other cell held in place
proc eco_legalize {} {
  set held {}
  foreach inst [$::eco::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco::placed $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set was [dict get $::eco::placed $name]
    if {[lindex $was 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "eco: [llength $held] unchanged cells locked for legalization"
  detailed_placement {*}$::env(BRNO_DETAIL_PLACEMENT_ARGS)
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Write the touched cells and check them against the round's limit
proc eco_record {touched} {
  set out [open $::env(ECO_TOUCHED) w]
  puts $out "kind\tinstance\tbefore_master\tafter_master"
  foreach entry $touched {
    puts $out [join $entry \t]
  }
  close $out
  set counts {}
  foreach kind {added removed resized moved rewired} {
    dict set counts $kind [llength [lsearch -all -index 0 $touched $kind]]
  }
  puts "eco: touched [llength $touched] cells ([join [lmap {kind count} $counts {list $count $kind}] {, }])"
  puts "eco: touched cells written to $::env(ECO_TOUCHED)"
  if {[llength $touched] > $::env(ECO_ROUND_LIMIT)} {
    utl::error FLW 941 "eco: [llength $touched] cells touched, over the round's limit of $::env(ECO_ROUND_LIMIT)"
  }
}

# List the nets whose pins changed or moved
proc eco_touched_nets {touched} {
  set nets {}
  foreach entry $touched {
    set inst [$::eco::block findInst [lindex $entry 1]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach net [$::eco::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::eco::pins $name] || [dict get $::eco::pins $name] ne [eco_net_pins $net]} {
      dict set nets $name 1
    }
  }
  return [dict keys $nets]
}

# Route the touched nets, fill the rows again and write the revision
proc eco_finish {touched_nets} {
  puts "eco: [llength $touched_nets] nets to route again"

  # Stop with the edits written if the incremental route is not there
  # The edited database has open nets, so it is written beside the round's
  # output and never under its name.
  if {[info procs brno_incremental_route] eq "" && [file exists $::env(ECO_ROUTE_TCL)]} {
    source $::env(ECO_ROUTE_TCL)
  }
  if {[info procs brno_incremental_route] eq ""} {
    set edited [file rootname $::env(ECO_OUTPUT)]_edited.odb
    write_db $edited
    utl::error FLW 942 "eco: brno_incremental_route is not defined by $::env(ECO_ROUTE_TCL), the edits were written to $edited and not routed"
  }
  set nets {}
  foreach name $touched_nets {
    lappend nets [$::eco::block findNet $name]
  }
  set stem [file rootname [file tail $::env(ECO_OUTPUT)]]
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/${stem}_maze.log -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  brno_incremental_route $nets $route_args

  # Fill the rows again
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Write the revision and its constraints
  if {![design_is_routed]} {
    utl::error FLW 943 "eco: the revision has unrouted nets"
  }
  write_db $::env(ECO_OUTPUT)
  write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
  puts "eco: revision written to $::env(ECO_OUTPUT)"
}
