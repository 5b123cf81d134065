# Tie cell sharing

# Share each tie among up to eight constant pins in a square of 40 um
# Eight is the kit's default fanout limit. A spine through the square is at
# most 40 + 9 x 20 = 220 um (about 40 fF), and eight pins add at most 96 fF,
# well inside the 0.3 pF that Liberty allows a tie output less the 20% repair
# margin. The output has no timing arc, so its loads see no slew. The square
# holds four bits (eight BIST pins) along an SRAM's pin edge, or a block of
# flops two wide and several rows high.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_span [expr {round(40.0 * $dbu)}]
set tie_fanout 8

# Find the tie cells of the platform
set tie_masters {}
foreach {variable value} {BRNO_TIELO_CELL_AND_PORT 0 BRNO_TIEHI_CELL_AND_PORT 1} {
  if {![info exists ::env($variable)]} {
    utl::error FLW 940 "tie_share: $variable is not set"
  }
  lassign $::env($variable) cell port
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    utl::error FLW 941 "tie_share: tie cell $cell is not in the library"
  }
  dict set tie_masters $cell [list $value $port]
}

# Count the tie cells in the block
proc tie_count {block masters} {
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $masters [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Give the centre of a box
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give the half perimeter of a net's pins
proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [box_centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Collect every tie with its loads, and refuse anything but a plain tie net
# A net that also reaches a port (a constant output) is left as it is.
set partitions {}
set constant_of {}
set port_ties 0
set ties_before [tie_count $block $tie_masters]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $tie_masters $cell]} {
    continue
  }
  lassign [dict get $tie_masters $cell] value port
  set name [$inst getName]
  if {![$inst isPlaced]} {
    utl::error FLW 942 "tie_share: tie $name is not placed"
  }
  set output [$inst findITerm $port]
  set net [$output getNet]
  if {$net eq "NULL"} {
    utl::error FLW 943 "tie_share: tie $name drives no net"
  }
  if {[llength [$net getBTerms]]} {
    incr port_ties
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set load_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getIoType] ne "INPUT"} {
      utl::error FLW 944 "tie_share: [$net getName] of tie $name has the driver $load_name"
    }
    lappend loads $iterm
    dict set constant_of $iterm $value
  }
  if {![llength $loads]} {
    utl::error FLW 945 "tie_share: tie $name drives no load"
  }
  if {[llength $loads] > $tie_fanout} {
    utl::error FLW 946 "tie_share: tie $name drives [llength $loads] loads, more than $tie_fanout"
  }
  set group [$inst getGroup]
  set key [list $cell [expr {$group eq "NULL" ? "" : [$group getName]}]]
  foreach iterm $loads {
    lassign [box_centre [$iterm getBBox]] x y
    dict lappend partitions $key [list $x $y $iterm $inst]
  }
}
puts "tie_share: $ties_before tie cells before sharing, $port_ties of them on ports and kept"

# Cluster the pins of one partition
# Pins are taken from west to east. Each cluster grows from its westmost pin by
# the nearest free pins while its bounding box stays within the span.
proc cluster_pins {pins span fanout} {
  set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
  set buckets {}
  set index 0
  foreach pin $pins {
    lassign $pin x y
    dict lappend buckets [list [expr {$x / $span}] [expr {$y / $span}]] $index
    incr index
  }
  set taken [lrepeat [llength $pins] 0]
  set clusters {}
  set index 0
  foreach pin $pins {
    if {[lindex $taken $index]} {
      incr index
      continue
    }
    lassign $pin seed_x seed_y
    set column [expr {$seed_x / $span}]
    set row [expr {$seed_y / $span}]
    set near {}
    foreach dx {0 1} {
      foreach dy {-1 0 1} {
        set bucket [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {![dict exists $buckets $bucket]} {
          continue
        }
        foreach other [dict get $buckets $bucket] {
          if {$other == $index || [lindex $taken $other]} {
            continue
          }
          lassign [lindex $pins $other] x y
          if {$x >= $seed_x && $x - $seed_x <= $span && abs($y - $seed_y) <= $span} {
            lappend near [list [expr {$x - $seed_x + abs($y - $seed_y)}] $other]
          }
        }
      }
    }
    set members [list $index]
    lset taken $index 1
    set low_y $seed_y
    set high_y $seed_y
    foreach candidate [lsort -integer -index 0 $near] {
      if {[llength $members] == $fanout} {
        break
      }
      set other [lindex $candidate 1]
      lassign [lindex $pins $other] x y
      if {max($high_y, $y) - min($low_y, $y) > $span} {
        continue
      }
      lappend members $other
      lset taken $other 1
      set low_y [expr {min($low_y, $y)}]
      set high_y [expr {max($high_y, $y)}]
    }
    lappend clusters [lmap member $members {lindex $pins $member}]
    incr index
  }
  return $clusters
}

# Collect the boxes that a cell without a group must not be moved into
set keepouts {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts $box
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# List cells once each, in the order of their names
# OpenDB handles are memory addresses, so a list sorted by handle changed its
# order from run to run. The order decides which of two equally near ties a
# cluster keeps, and the order in which ties are removed decides which freed
# slots later cells take, and so the order in which the placer meets them.
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Keep one tie for each cluster and connect the cluster's pins to it
# Every pin of a partition is taken off its tie first, so that a tie whose
# loads fall into several clusters keeps none of them by accident. A cluster
# whose ties are all taken by earlier clusters gets a new tie. The kept tie
# goes to the centre of the cluster's ties, which global placement put next to
# their loads inside the right fence. Outside the fences, a centre on a fence,
# macro or blockage is replaced by the tie nearest to it.
set removed 0
set created 0
set kept_ties {}
dict for {key pins} $partitions {
  lassign $key cell group
  set port [lindex [dict get $tie_masters $cell] 1]
  set clusters [cluster_pins $pins $tie_span $tie_fanout]
  foreach pin $pins {
    [lindex $pin 2] disconnect
  }
  set claimed {}
  foreach cluster $clusters {
    set ties [by_name [lmap pin $cluster {lindex $pin 3}]]
    set sum_x 0
    set sum_y 0
    foreach tie $ties {
      lassign [box_centre [$tie getBBox]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $ties]}]
    set centre_y [expr {$sum_y / [llength $ties]}]
    set by_distance [lsort -integer -index 0 [lmap tie $ties {
      lassign [box_centre [$tie getBBox]] x y
      list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $tie
    }]]
    if {$group eq "" && [inside_any $centre_x $centre_y $keepouts]} {
      lassign [box_centre [[lindex $by_distance 0 1] getBBox]] centre_x centre_y
    }

    # Claim the free tie nearest to the centre, or add one
    set keep ""
    foreach candidate $by_distance {
      if {![dict exists $claimed [lindex $candidate 1]]} {
        set keep [lindex $candidate 1]
        break
      }
    }
    if {$keep eq ""} {
      set number $created
      while {[$block findInst "tie_share_$number"] ne "NULL" || [$block findNet "tie_share_net_$number"] ne "NULL"} {
        incr number
      }
      set keep [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "tie_share_$number"]
      set net [odb::dbNet_create $block "tie_share_net_$number"]
      [$keep findITerm $port] connect $net
      if {$group ne ""} {
        [$block findGroup $group] addInst $keep
      }
      incr created
    }
    dict set claimed $keep 1

    # Connect the pins and move the tie to the centre
    set net [[$keep findITerm $port] getNet]
    foreach pin $cluster {
      [lindex $pin 2] connect $net
    }
    set master [$keep getMaster]
    $keep setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
    $keep setPlacementStatus PLACED
    lappend kept_ties $keep
  }

  # Remove the ties that no cluster kept
  foreach tie [by_name [lmap pin $pins {lindex $pin 3}]] {
    if {[dict exists $claimed $tie]} {
      continue
    }
    set net [[$tie findITerm $port] getNet]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
      utl::error FLW 947 "tie_share: [$net getName] of tie [$tie getName] still has loads"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
  puts "tie_share: $cell [expr {$group eq "" ? "outside the fences" : "in $group"}], [llength $pins] pins on [llength $clusters] ties"
}

# Check that every constant pin still sees its value, within the limits
set worst_fanout 0
set worst_hpwl 0
foreach tie $kept_ties {
  set cell [[$tie getMaster] getName]
  lassign [dict get $tie_masters $cell] value port
  set net [[$tie findITerm $port] getNet]
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $tie_fanout} {
    utl::error FLW 948 "tie_share: tie [$tie getName] now drives $loads loads"
  }
  set worst_fanout [expr {max($worst_fanout, $loads)}]
  set worst_hpwl [expr {max($worst_hpwl, [net_hpwl $net])}]
}
dict for {iterm value} $constant_of {
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  set cell [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
  if {![dict exists $tie_masters $cell] || [lindex [dict get $tie_masters $cell] 0] != $value} {
    utl::error FLW 949 "tie_share: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] lost its constant $value"
  }
}

# Report the count
set ties_after [tie_count $block $tie_masters]
if {$ties_before - $ties_after != $removed - $created} {
  utl::error FLW 950 "tie_share: $removed ties removed and $created added, but the count went from $ties_before to $ties_after"
}
puts "tie_share: $ties_after tie cells after sharing, $removed removed, $created added"
puts "tie_share: worst fanout $worst_fanout, longest tie net [format %.1f [expr {double($worst_hpwl) / $dbu}]] um in half perimeter"
