# Brno-IST stray clock sinks

# Move each far register on a trunk net to the nearest leaf of its tree
# The tree builder hangs a leftover register now and then on a trunk net
# instead of a leaf. On run 19 u_memory.g_channel[0].capture_copy sat 820 um
# from the level-6 buffer that drove it, and its clock pin read 181 ps of
# transition at the typical corner, against sign-off's 150 ps. Such a
# register joins the leaf net of the same tree whose buffer is nearest, if
# that leaf has fewer than 8 loads and its buffer is within the reach. The
# small gated trees have no leaf nets of that name, and their registers stay.
set block [ord::get_db_block]
set stray_reach [expr {round(150.0 * [$block getDbUnitsPerMicron])}]
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
    dict lappend leaves $root $net
  }
}

set stray_moved 0
set stray_left 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_.*__leaf_(.+)$|^clknet_[0-9_]+_(.+)$} [$net getName] -> root1 root2]} {
    continue
  }
  set root [expr {$root1 ne "" ? $root1 : $root2}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok sx sy
    if {abs($sx - $dx) + abs($sy - $dy) <= $stray_reach} {
      continue
    }
    set best NULL
    set best_distance $stray_reach
    if {[dict exists $leaves $root]} {
      foreach leaf [dict get $leaves $root] {
        set leaf_driver [$leaf getFirstOutput]
        if {$leaf_driver eq "NULL" || [llength [$leaf getITerms]] - 1 >= 8} {
          continue
        }
        lassign [$leaf_driver getAvgXY] ok lx ly
        set distance [expr {abs($sx - $lx) + abs($sy - $ly)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq "NULL"} {
      incr stray_left
      continue
    }
    puts [format "clock_strays: %s from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] [$net getName] \
      [expr {double(abs($sx - $dx) + abs($sy - $dy)) / [$block getDbUnitsPerMicron]}] [$best getName] \
      [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    $iterm disconnect
    $iterm connect $best
    incr stray_moved
  }
}
puts "clock_strays: $stray_moved registers moved to a leaf, $stray_left beyond the reach with no leaf near"
