# Brno-IST macro clock branch and AXI tree balance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance 0.1

# Aim the lead at 1.0 ns
# The trim leaves each leaf's lead up to 0.1 ns above its aim, and with the
# trunks on fixed layers the routed register mean has read up to 0.12 ns
# later than the estimate (run 25, 1.32 ns on a 1.1 ns aim). An aim of 1.0 ns
# keeps both ends inside the band of 0.90 to 1.30 ns.
set lead_target 1.0

# Read the rising arrival of clk or axi_clk at a pin, slow corner, in ns
# The arrival is taken midway between the early and the late one, as the
# register mean is, so that the trim reads the lead as the clock-tree check
# does. The late arrival alone read the lead 0.13 ns short.
proc clock_arrival_at {pin_name {clock clk}} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $found $clock slow] * 1e9}]
}

# Add a cell of a master at a point in microns, to be legalized later
proc add_cell {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  return $cell
}

# Add a clock net
# Net names differ from every cell name, since a netlist can't give a wire
# and a cell one name.
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Put a delay cell in front of an input pin, next to the pin's cell
set ::delay_count 0
proc delay_pin {iterm master} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [add_cell $master "clock_delay_$::delay_count" [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3.78}]]
  set feed [add_net "clock_delay_net_$::delay_count"]
  incr ::delay_count
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $feed
  $iterm connect $feed
  return $cell
}

# Find the macros' A_CLK pins by channel
# The data macros face each other in pairs across the channels of the west
# column, and the two check macros sit at the south and north edges.
set leaves {}
foreach name $::macro_clock_pins {
  set macro [$block findInst $name]
  set box [[$macro findITerm A_CLK] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set key [format "%.0f" $x]
  set placed 0
  for {set i 0} {$i < [llength $leaves]} {incr i} {
    lassign [lindex $leaves $i] lx ly pins
    if {abs($lx - $x) < 1 && abs($ly - $y) < 200} {
      lset leaves $i [list $lx [expr {($ly + $y) / 2}] [concat $pins [list $macro]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend leaves [list $x $y [list $macro]]
  }
}
set leaves [lsort -real -index 1 $leaves]
puts "clock_branches: [llength $leaves] macro clock leaves"

# Find the pin that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Tell whether a net reaches the clk mux through buffers alone
# Nets behind a clock gate stop with their gate, and can't feed a macro.
proc ungated {net mux} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {$inst eq $mux} {
      return 1
    }
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_dlygate* $cell]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Find the east edge of the macro column on the west side
set boxes [lmap name $::macro_clock_pins {[$block findInst $name] getBBox}]
set column_west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set column_east 0
foreach box $boxes {
  if {[$box xMin] == $column_west} {
    set column_east [expr {max($column_east, [$box xMax] / double($dbu))}]
  }
}

# List the ungated nets of the clk tree with their driver's arrival
set register_mean [mean_clock_arrival clk slow]
set macro_target [expr {$register_mean - $lead_target}]
puts [format "clock_branches: clk registers at %.3f ns, macro target %.3f ns" $register_mean $macro_target]
set main_mux [$block findInst u_clk_mux.u_mux]
set taps {}
sta::worst_slack_cmd max
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![ungated $net $main_mux]} {
    continue
  }
  set driver [driver_of $net]
  set arrival [clock_arrival_at "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  lappend taps [list $net $arrival $points]
}
puts "clock_branches: [llength $taps] ungated clk tree nets"

# Hang each leaf on the tree net that reaches it closest to the target
# Taps stand east of the macro column, so that each spur enters its leaf's
# channel from the east. Spurs from the clock root at the west pins ran over
# the macros and along the pin channel, which then overflowed.
# A spur longer than 150 um starts with a tap buffer at the tree net, so
# that the tree net sees one input and not the spur's wire, which slowed the
# whole tree by 1 ns. The two buffers take about 0.4 ns and the spur, a
# trunk on Metal4 and Metal5, about 0.25 ns per mm, and delay cells in front
# of the leaf make up what is left.
# Taps that would come late are skipped, and among the rest the latest wins,
# so that the fewest delay cells are needed. Spurs get a repeater every
# 500 um, which keeps the slew at the leaf's input low, along a path that
# runs north or south east of the column and then west into the channel.
set leaf_cells {}
foreach leaf $leaves {
  lassign $leaf x y macros
  set best ""
  foreach tap $taps {
    lassign $tap net arrival points
    set distance 1e9
    foreach point $points {
      lassign $point px py
      if {$px < $column_east} {
        continue
      }
      set gap [expr {abs($px - $x) + abs($py - $y)}]
      if {$gap < $distance} {
        set distance $gap
        set nearest $point
      }
    }
    set predicted [expr {$arrival + 0.4 + 0.25 * $distance / 1000.0}]
    if {$predicted > $macro_target} {
      continue
    }
    if {$best eq "" || $predicted > [lindex $best 3]} {
      set best [list $distance $net $arrival $predicted $nearest]
    }
  }
  if {$best eq ""} {
    utl::error FLW 920 "clock_branches: no clk tree net reaches ($x, $y) by [expr {$macro_target}] ns"
  }
  lassign $best distance net arrival predicted nearest
  set index [llength $leaf_cells]
  set cell [add_cell sg13g2_buf_8 macro_clock_leaf_$index $x $y]
  if {$distance > 150} {
    set tap [add_cell sg13g2_buf_8 macro_clock_tap_$index {*}$nearest]
    [$tap findITerm A] connect $net
    set spur [add_net macro_clock_spur_$index]
    [$tap findITerm X] connect $spur
    lassign $nearest tap_x tap_y
    set repeaters [expr {int($distance / 500)}]
    for {set k 1} {$k <= $repeaters} {incr k} {
      set along [expr {$distance * $k / ($repeaters + 1)}]
      set rise [expr {abs($y - $tap_y)}]
      if {$along <= $rise} {
        set point [list $tap_x [expr {$tap_y + ($y > $tap_y ? $along : -$along)}]]
      } else {
        set point [list [expr {$tap_x + ($x > $tap_x ? $along - $rise : $rise - $along)}] $y]
      }
      set repeater [add_cell sg13g2_buf_8 macro_clock_repeater_${index}_$k {*}$point]
      [$repeater findITerm A] connect $spur
      set spur [add_net macro_clock_spur_${index}_$k]
      [$repeater findITerm X] connect $spur
    }
    [$cell findITerm A] connect $spur
  } else {
    [$cell findITerm A] connect $net
  }
  set leaf_net [add_net macro_clock_pins_$index]
  [$cell findITerm X] connect $leaf_net
  foreach macro $macros {
    [$macro findITerm A_CLK] connect $leaf_net
  }
  lappend leaf_cells [list $cell $macros]
  puts [format "clock_branches: leaf %d taps %s at %.3f ns, %.0f um away" $index [$net getName] $arrival $distance]
}
estimate_parasitics -placement

# Read a leaf's latest macro arrival
proc leaf_arrival {leaf} {
  lassign $leaf cell macros
  set latest 0
  foreach macro $macros {
    set latest [expr {max($latest, [clock_arrival_at "[$macro getName]/A_CLK"])}]
  }
  return $latest
}

# Bring each leaf to the target
# Delay cells go in front of the leaf buffer while it is more than half a
# cell's delay early. The spurs slow the tree, so a second pass follows the
# register mean that the first one leaves.
foreach pass {1 2} {
set register_mean [mean_clock_arrival clk slow]
set macro_target [expr {$register_mean - $lead_target}]
puts [format "clock_branches: pass %d, clk registers at %.3f ns, macro target %.3f ns" $pass $register_mean $macro_target]
foreach leaf $leaf_cells {
  set cell [lindex $leaf 0]
  set step 0.3
  for {set round 0} {$round < 12} {incr round} {
    set arrival [leaf_arrival $leaf]
    if {$macro_target - $arrival < max($tolerance, $step / 2)} {
      break
    }
    delay_pin [$cell findITerm A] sg13g2_dlygate4sd1_1
    estimate_parasitics -placement
    set step [expr {[leaf_arrival $leaf] - $arrival}]
  }
  puts [format "clock_branches: %s at %.3f ns" [$cell getName] [leaf_arrival $leaf]]
}
}
puts "clock_branches: $::delay_count delay cells in the macro branch"

# Delay the axi_clk tree to the register mean of clk
# Delay cells go between the AXI clock mux and the root buffer, beside the
# mux, where each drives only the next cell's input. The last steps are
# buffers of about 0.1 ns, so that the mean ends within 0.05 ns below its aim.
# A last delay cell of 0.2 ns had left it up to 0.2 ns late.
# The aim is 0.13 ns after clk's mean on this estimate. From the estimate to
# sign-off's routed wires clk's register mean moved 0.121 ns later in run 26
# and 0.151 ns in the first build of the refused-start repair, whose axi_clk
# mean then stood 0.174 ns early against a band of 0.15 ns, while axi_clk's
# own mean moved 0.007 and 0.010 ns. The clk tree's many long leaf nets are
# estimated here on Metal4 and Metal5 and routed on the signal layers.
set axi_mux [$block findInst u_axi_clk_mux.u_mux]
set axi_tolerance 0.05
set axi_aim 0.13
for {set round 0} {$round < 16} {incr round} {
  set register_mean [mean_clock_arrival clk slow]
  set axi_mean [mean_clock_arrival axi_clk slow]
  puts [format "clock_branches: axi_clk registers at %.3f ns against %.3f ns, aim %.3f ns" $axi_mean $register_mean \
    [expr {$register_mean + $axi_aim}]]
  set gap [expr {$register_mean + $axi_aim - $axi_mean}]
  if {$gap < $axi_tolerance} {
    break
  }
  set output [$axi_mux findITerm X]
  set tree [$output getNet]
  set feed [add_net "axi_clock_feed_$round"]
  lassign [$axi_mux getLocation] x y
  if {$gap > 0.5} {
    set master sg13g2_dlygate4sd3_1
  } elseif {$gap > 0.25} {
    set master sg13g2_dlygate4sd1_1
  } else {
    set master sg13g2_buf_2
  }
  set cell [add_cell $master "axi_clock_delay_$round" [expr {double($x) / $dbu + 10}] [expr {double($y) / $dbu + 3.78 * $round}]]
  $output disconnect
  $output connect $feed
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect $tree
  estimate_parasitics -placement
}

# Legalize the new cells and report the lead of each macro
global_connect
detailed_placement
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
foreach name $::macro_clock_pins {
  set arrival [clock_arrival_at "$name/A_CLK"]
  set slew [get_property [sta::find_pin "$name/A_CLK"] slew_max]
  puts [format "clock_branches: %s A_CLK at %.3f ns, lead %.3f ns, slew %.3f ns" $name $arrival \
    [expr {$register_mean - $arrival}] $slew]
}
puts [format "clock_branches: axi_clk registers at %.3f ns, clk registers at %.3f ns" \
  [mean_clock_arrival axi_clk slow] $register_mean]
