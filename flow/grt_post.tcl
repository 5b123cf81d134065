# Brno-IST global routing hook, after antenna repair

source [file join [file dirname [info script]] clock_antennas.tcl]

# Find the diodes that antenna repair put on clock nets
set block [ord::get_db_block]
set clock_diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_diodes [list $inst $net]
    }
  }
}

# Replace them by jumpers
# Antenna repair puts a diode where its jumpers leave a violation. A diode is
# a load that the tree was not balanced with, so on a clock net the diode is
# removed and jumpers are tried again, also where the layer above is full.
set clock_nets {}
if {[llength $clock_diodes]} {
  global_route -start_incremental
  foreach entry $clock_diodes {
    lassign $entry inst net
    puts "grt_post: [$inst getName] taken off [$net getName]"
    dict set clock_nets [$net getName] 1
    odb::dbInst_destroy $inst
  }

  # Number the remaining diodes without gaps
  # Antenna repair in the routed database's repair stage numbers its diodes
  # on from those in the block, and it stopped with signal 11 in
  # RepairAntennas::setDiodeLoc when removed diodes had left gaps.
  set diodes {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index]} {
      lappend diodes [list $index $inst]
    }
  }
  set diodes [lsort -integer -index 0 $diodes]
  foreach entry $diodes {
    [lindex $entry 1] rename "diode_[lindex $entry 0]"
  }
  set index 0
  foreach entry $diodes {
    [lindex $entry 1] rename "ANTENNA_$index"
    incr index
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_jumpers.rpt
  repair_antennas -jumper_only -allow_congestion -iterations 3
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}

# Size up the buffers that jumpers can't protect
# Repair placed no jumper on a vertical Metal4 run that ends at a gate, where
# Metal5 runs horizontally. On delaynet_8_clk of the first build with fixed
# clock layers, 267 um of Metal4 to an sg13g2_buf_2 input gave a cumulative
# ratio of 290 against 200. The next size has 1.5 to 2.3 times the gate area.
set sized 0
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  for {set round 0} {$round < 3 && [check_antennas -net $name]} {incr round} {
    global_route -start_incremental
    set changed 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_([0-9]+)$} $master -> size] || $size >= 16} {
        continue
      }
      set bigger sg13g2_buf_[expr {$size == 1 ? 2 : 2 * $size}]
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      puts "grt_post: [$inst getName] on $name sized from $master to $bigger"
      incr changed
    }
    detailed_placement {*}$::env(BRNO_DETAIL_PLACEMENT_ARGS)
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_sizing.rpt
    incr sized $changed
    if {!$changed} {
      break
    }
  }
}

# Guard the far sinks that sizing can't reach
# A clock gate or register sink has no larger size, and on the first build of
# the refused-start repair clknet_leaf_3_clk_main still broke the rules at an
# sg13g2_slgcp_1 clock pin 323 um from its leaf buffer after jumpers. Each
# sink of a net that still breaks them, over 80 um from the net's driver and
# not a buffer, gets an sg13g2_buf_8 one row above it, whose input has 1.8
# times the area of the gate's clock pin. The buffer adds about 0.04 ns to
# that sink's branch, inside the clock gate balance's tolerance.
set guards 0
foreach name [dict keys $clock_nets] {
  if {![check_antennas -net $name]} {
    continue
  }
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > 80.0} {
      lappend far [list [$inst getName] [[$iterm getMTerm] getName] $distance]
    }
  }
  global_route -start_incremental
  foreach entry [lsort -index 0 $far] {
    lassign $entry inst_name pin_name distance
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set guard [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_guard_$guards]
    lassign [$inst getLocation] x y
    $guard setLocation $x [expr {$y + round(3.78 * [$block getDbUnitsPerMicron])}]
    $guard setPlacementStatus PLACED
    set feed [odb::dbNet_create $block clock_guard_net_$guards]
    $feed setSigType CLOCK
    $iterm disconnect
    [$guard findITerm A] connect $net
    [$guard findITerm X] connect $feed
    $iterm connect $feed
    puts [format "grt_post: clock_guard_%d in front of %s/%s, %.0f um from the driver of %s" $guards $inst_name $pin_name $distance $name]
    incr guards
  }
  detailed_placement {*}$::env(BRNO_DETAIL_PLACEMENT_ARGS)
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_guards.rpt
}

# Repair what the sizing and the guards moved, then check the clock nets
if {$sized || $guards} {
  repair_antennas -iterations 3
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}
foreach name [dict keys $clock_nets] {
  if {[check_antennas -net $name]} {
    utl::error FLW 941 "grt_post: $name still breaks the antenna rules after jumpers and sizing"
  }
  puts "grt_post: $name meets the antenna rules without a diode"
}

# Check the clock nets for diodes and antenna violations
brno_check_clock_diodes grt_post
