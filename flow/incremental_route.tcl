# Brno-IST incremental route of a routed database

source [file join [file dirname [info script]] clock_antennas.tcl]

# Extract the routed wires in a separate session
# extract_parasitics rewrites every wire of the database that it runs on. It
# drops the router's patch shapes, and detailed_route then reads the rewritten
# paths as non-orthogonal segments and stops (DRT-1010). A child session reads
# the database file, writes one SPEF for each corner and exits, so that the
# wires of this session stay as the router wrote them. The flow's rules are
# nominal, so each corner's wires are scaled by its factor. Every extraction
# gets a session of its own, because a second scaled extraction in one
# session compounds the scales.
# The factors come from the worst 20 setup and 20 hold endpoints of run 14,
# timed here and in sign-off: at 1.12 the slow corner read 14 ps below to
# 2 ps above sign-off, and at 0.945 the fast corner 16 ps below to 9 ps above.
proc brno_extract_routed {odb_file spef_prefix {factors {slow 1.12 fast 0.945}}} {
  set commands "read_db $odb_file\n"
  append commands "define_process_corner -ext_model_index 0 X\n"
  append commands "extract_parasitics -ext_model_file $::env(RCX_RULES)\n"
  set scale 1.0
  foreach corner $::env(CORNERS) {
    set factor [dict get $factors $corner]
    set step [expr {$factor / $scale}]
    append commands "adjust_rc -res_factor $step -cc_factor $step -gndc_factor $step\n"
    append commands "write_spef ${spef_prefix}_$corner.spef\n"
    set scale $factor
  }
  append commands "exit\n"

  # Run the child session
  # A command that fails in a session fed from its input does not end it, so
  # the old files are removed first and each SPEF must then exist.
  foreach corner $::env(CORNERS) {
    file delete ${spef_prefix}_$corner.spef
  }
  puts "incremental_route: extracting [file tail $odb_file] in a child session"
  set start [clock seconds]
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) \
    >@ stdout 2>@ stderr << $commands
  puts "incremental_route: extraction took [expr {[clock seconds] - $start}] s"

  # Read each corner's wires
  foreach corner $::env(CORNERS) {
    if {![file exists ${spef_prefix}_$corner.spef]} {
      utl::error FLW 931 "incremental_route: the extraction wrote no ${spef_prefix}_$corner.spef"
    }
    read_spef -corner $corner ${spef_prefix}_$corner.spef
  }
}

# Note each cell's master and place and each net's pins
proc brno_note_design {block {with_nets 1}} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getPlacementStatus]]
  }
  set nets {}
  if {!$with_nets} {
    return [list $cells $nets]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [brno_net_pins $net]
  }
  return [list $cells $nets]
}

proc brno_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Find the cells and nets that changed since a note
# A cell counts when it is new or its master or place changed. A net counts
# when its pins changed or it reaches a cell that counts.
proc brno_touched {block note} {
  lassign $note cells nets
  set touched_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      lappend touched_cells $inst
      continue
    }
    lassign [dict get $cells $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {$master ne [[$inst getMaster] getName] || $x != $now_x || $y != $now_y} {
      lappend touched_cells $inst
    }
  }

  set touched_nets {}
  foreach inst $touched_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [brno_net_pins $net]} {
      dict set touched_nets $name $net
    }
  }
  return [list $touched_cells [dict values $touched_nets]]
}

# Lock every cell that the note shows unchanged
# Only new and changed cells then move in legalization. The cells that were
# locked here are returned, to be set PLACED again.
proc brno_lock_unchanged {block note} {
  lassign $note cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
      continue
    }
    lassign [dict get $cells $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {$master eq [[$inst getMaster] getName] && $x == $now_x && $y == $now_y} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc brno_unlock {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Route the touched nets on a routed database
# The caller starts with global_route -start_incremental ahead of its edits,
# and hands over the nets whose pins changed or moved. Their wires are
# cleared, global routing gives them new guides, and detailed_route routes
# them while every other wire is read back as it stands. Antennas are then
# repaired with diodes that are legalized next to unchanged cells.
proc brno_incremental_route {touched_nets route_args} {
  set block [ord::get_db_block]

  # Clear the wires of the touched nets
  set cleared 0
  foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "incremental_route: [llength $touched_nets] touched nets, $cleared wires cleared"

  # Route the touched nets globally
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

  # Route in detail
  # A pin that lost its access points stops the router (DRT-1231), also on a
  # net that was not touched. That net's wire is cleared too and the router
  # runs again.
  brno_detailed_route $block $route_args

  # Repair antennas
  # repair_antennas legalizes its diodes within 240 um, and a diode for a gate
  # deep in a full pin channel can find no site there (DPL-0036). Such a
  # diode is legalized again with the channels' reach, around locked cells.
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    set note [brno_note_design $block 0]
    if {[catch {repair_antennas} message]} {
      puts "incremental_route: repair_antennas stopped ($message), diodes legalized with a longer reach"
      set locked [brno_lock_unchanged $block $note]
      detailed_placement {*}$::env(BRNO_DETAIL_PLACEMENT_ARGS)
      brno_unlock $locked
    }
    brno_detailed_route $block $route_args
    incr rounds
  }
  puts "incremental_route: $rounds rounds of antenna repair"

  # Check the clock nets for diodes
  brno_check_clock_diodes incremental_route
}

proc brno_detailed_route {block route_args} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    if {$attempt > 3 || ![regexp {DRT-1231} $message]
        || ![regexp {net ([^ ]+)} $message -> name]} {
      error $message
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error $message
    }
    puts "incremental_route: clearing $name after DRT-1231"
    odb::dbWire_destroy [$net getWire]
  }
}
