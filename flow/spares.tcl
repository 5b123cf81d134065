# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Group contents, in the order in which they fill the group's rows
set group_cells {
  sg13g2_sdfrbp_1 sg13g2_mux2_1 sg13g2_mux2_1
  sg13g2_sdfrbp_1 sg13g2_xnor2_1 sg13g2_xnor2_1 sg13g2_xor2_1
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_inv_2 sg13g2_buf_4
}
set group_columns 4
set group_rows 8
set row_limit [expr {62 * $site_width}]
set tie_fanout 8
# Inputs tied high, so that the flop's reset stays inactive
set high_pins {RESET_B}

foreach cell $group_cells {
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    utl::error FLW 960 "spares: $cell is not in the library"
  }
}
lassign $::env(BRNO_TIELO_CELL_AND_PORT) tielo_cell tielo_port
lassign $::env(BRNO_TIEHI_CELL_AND_PORT) tiehi_cell tiehi_port

# Place the grid lines at the quantiles of the cell area outside the fences
# The columns and rows then crowd where global placement put the most logic.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getGroup] ne "NULL" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {double([$master getWidth]) * [$master getHeight]}]]
}

proc quantile_lines {cells axis count} {
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [lindex $cell 2]}]
  }
  set lines {}
  set sum 0.0
  foreach cell [lsort -integer -index $axis $cells] {
    set sum [expr {$sum + [lindex $cell 2]}]
    while {[llength $lines] < $count && $sum >= ([llength $lines] + 0.5) * $total / $count} {
      lappend lines [lindex $cell $axis]
    }
  }
  return $lines
}
set grid_x [quantile_lines $cells 0 $group_columns]
set grid_y [quantile_lines $cells 1 $group_rows]
puts "spares: columns at [lmap x $grid_x {format %.0f [expr {double($x) / $dbu}]}] um"
puts "spares: rows at [lmap y $grid_y {format %.0f [expr {double($y) / $dbu}]}] um"

# Pack a group's cells into rows of at most 62 sites
set ties_low 0
set ties_high 0
foreach cell $group_cells {
  foreach mterm [[[ord::get_db] findMaster $cell] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$mterm getName] in $high_pins} {
      incr ties_high
    } else {
      incr ties_low
    }
  }
}
set layout_cells [concat $group_cells \
  [lrepeat [expr {($ties_low + $tie_fanout - 1) / $tie_fanout}] $tielo_cell] \
  [lrepeat [expr {($ties_high + $tie_fanout - 1) / $tie_fanout}] $tiehi_cell]]
set layout {}
set row 0
set offset 0
set group_width 0
foreach cell $layout_cells {
  set width [[[ord::get_db] findMaster $cell] getWidth]
  if {$offset + $width > $row_limit} {
    incr row
    set offset 0
  }
  lappend layout [list $cell $row $offset]
  incr offset $width
  set group_width [expr {max($group_width, $offset)}]
}
set layout_rows [expr {$row + 1}]

# Collect the rows and the boxes that a group must stay out of
# Fences, blockages and macros are kept out, and so is every cell that is
# already fixed.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]
set keepouts {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Tell whether a group fits with its lowest row at index start and its west edge at x
proc group_fits {start x} {
  upvar 1 row_ys row_ys segments segments keepouts keepouts layout_rows layout_rows
  upvar 1 group_width group_width row_height row_height
  if {$start < 0 || $start + $layout_rows > [llength $row_ys]} {
    return 0
  }
  set bottom [lindex $row_ys $start]
  for {set row 0} {$row < $layout_rows} {incr row} {
    set y [lindex $row_ys [expr {$start + $row}]]
    if {$y != $bottom + $row * $row_height} {
      return 0
    }
    set inside 0
    foreach segment [dict get $segments $y] {
      lassign $segment low high
      if {$x >= $low && $x + $group_width <= $high} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  set top [expr {$bottom + $layout_rows * $row_height}]
  foreach box $keepouts {
    lassign $box low_x low_y high_x high_y
    if {$x < $high_x && $low_x < $x + $group_width && $bottom < $high_y && $low_y < $top} {
      return 0
    }
  }
  return 1
}

# Find the row that holds a y coordinate, or the nearest one below it
proc row_index {row_ys y} {
  set index 0
  foreach row_y $row_ys {
    if {$row_y > $y} {
      break
    }
    incr index
  }
  return [expr {max(0, $index - 1)}]
}

# Name each cell by its function within the group
proc short_name {cell} {
  regsub {^sg13g2_} $cell {} name
  regsub {_\d+$} $name {} name
  return $name
}

# Place each group at the legal spot nearest its grid point
# Candidates are tried in order of distance, in steps of 8 sites and one row,
# up to 100 um away. Every cell sits on a site in its row's orientation and
# is set FIRM at once, so that legalization, repair and ECO placement leave
# it where it is.
set origin_x [[$block getCoreArea] xMin]
set step [expr {8 * $site_width}]
set reach [expr {round(100.0 * $dbu)}]
set candidates {}
for {set dx [expr {-$reach / $step}]} {$dx <= $reach / $step} {incr dx} {
  for {set dy [expr {-$reach / $row_height}]} {$dy <= $reach / $row_height} {incr dy} {
    lappend candidates [list [expr {abs($dx * $step) + abs($dy * $row_height)}] $dx $dy]
  }
}
set candidates [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]]

set spare_cells {}
set tie_nets {}
set spare_count 0
set tie_count 0
set spare_area 0
for {set column 0} {$column < $group_columns} {incr column} {
  for {set row 0} {$row < $group_rows} {incr row} {
    set group "spare_${column}_$row"
    set centre_x [expr {[lindex $grid_x $column] - $group_width / 2}]
    set base_x [expr {$origin_x + round(double($centre_x - $origin_x) / $site_width) * $site_width}]
    set base_row [row_index $row_ys [expr {[lindex $grid_y $row] - $layout_rows * $row_height / 2}]]
    set found ""
    foreach candidate $candidates {
      lassign $candidate distance dx dy
      set x [expr {$base_x + $dx * $step}]
      set start [expr {$base_row + $dy}]
      if {[group_fits $start $x]} {
        set found [list $start $x]
        break
      }
    }
    if {$found eq ""} {
      utl::error FLW 961 "spares: no room for $group within 100 um of its grid point"
    }
    lassign $found start x
    set bottom [lindex $row_ys $start]
    lappend keepouts [list $x $bottom [expr {$x + $group_width}] [expr {$bottom + $layout_rows * $row_height}]]

    # Create and fix the group's cells
    set counts {}
    set insts {}
    set ties {}
    foreach entry $layout {
      lassign $entry cell layout_row offset
      set name [short_name $cell]
      set number [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
      dict set counts $name [expr {$number + 1}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${group}_${name}_$number"]
      set y [lindex $row_ys [expr {$start + $layout_row}]]
      $inst setOrient [lindex [dict get $segments $y] 0 2]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus FIRM
      if {$cell in [list $tielo_cell $tiehi_cell]} {
        dict lappend ties $cell $inst
        incr tie_count
      } else {
        lappend insts $inst
        incr spare_count
      }
      set master [$inst getMaster]
      incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
    }

    # Tie every input, eight pins to a tie, each tie net of its own
    set pins {low {} high {}}
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        dict lappend pins [expr {[$mterm getName] in $high_pins ? "high" : "low"}] $iterm
      }
    }
    foreach {level cell port net_name} [list low $tielo_cell $tielo_port lo high $tiehi_cell $tiehi_port hi] {
      set index 0
      foreach tie [dict get $ties $cell] {
        set net [odb::dbNet_create $block "${group}_${net_name}_$index"]
        [$tie findITerm $port] connect $net
        foreach iterm [lrange [dict get $pins $level] [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
          $iterm connect $net
        }
        lappend tie_nets $net
        incr index
      }
    }
    lappend spare_cells {*}$insts
    foreach cells_of_kind [dict values $ties] {
      lappend spare_cells {*}$cells_of_kind
    }
    puts "spares: $group at ([format %.2f [expr {double($x) / $dbu}]], [format %.2f [expr {double($bottom) / $dbu}]]) um"
  }
}

# Connect the supplies, then mark the spares and their tie nets
# A do-not-touch cell takes no new connection, not even to VDD and VSS, so the
# supplies are connected here rather than in the detailed placement hook.
global_connect
foreach net $tie_nets {
  $net setDoNotTouch 1
}
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
puts "spares: [expr {$group_columns * $group_rows}] groups, $spare_count spare cells and $tie_count ties, [format %.0f [expr {double($spare_area) / $dbu / $dbu}]] um2"
