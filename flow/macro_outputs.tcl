# Brno-IST buffers at far-driven macro outputs

# Buffer each macro output whose loads lie far from it
# The SRAMs' A_DOUT pins may drive 0.064 pF, and the resizer leaves a net
# that a macro drives alone even when it breaks that limit: on run 17 a read
# register 268 um from its A_DOUT pin gave 70.2 fF at sign-off, and
# repair_design on the extracted wires inserted nothing on it. A buffer beside
# the pin takes the long wire instead. The reach is the Manhattan distance
# from the pin to its farthest load; the buffer goes just outside the macro's
# edge next to the pin and is legalized by the next detailed placement.
proc brno_buffer_macro_outputs {reach_um cell {tag mout}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set added 0
  set seen 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      incr seen
      lassign [$iterm getAvgXY] ok px py
      if {!$ok} {
        utl::error FLW 940 "macro_outputs: no place for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set far 0
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst} {
          continue
        }
        lassign [$load getAvgXY] ok lx ly
        if {!$ok} {
          continue
        }
        set d [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$d > $far} {
          set far $d
        }
      }
      if {$far <= $reach} {
        continue
      }
      # Step out of the macro from its nearest edge
      set step [expr {round(3.0 * $dbu)}]
      set gaps [list [expr {$px - $x0}] left [expr {$x1 - $px}] right [expr {$py - $y0}] bottom [expr {$y1 - $py}] top]
      set side [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
      set bx $px
      set by $py
      switch $side {
        left   { set bx [expr {$x0 - $step}] }
        right  { set bx [expr {$x1 + $step}] }
        bottom { set by [expr {$y0 - $step}] }
        top    { set by [expr {$y1 + $step}] }
      }
      insert_buffer -buffer_cell $cell -net [$net getName] \
        -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
        -buffer_name brno_${tag}_$added
      incr added
    }
  }
  puts [format "macro_outputs: %d of %d macro output nets reach beyond %.0f um, %d buffers added" \
    $added $seen $reach_um $added]
  return $added
}

# Buffer each macro input whose driver lies far from it
# A cell that the routed repair adds is legalized among locked cells, and
# can land far from the place that the repair timed it at: on run 17 a
# buffer went 760 um from the A_DIN[29] pin that it drives, which gave a
# 1.07 ns transition against the pin's 0.595 ns limit. A buffer beside the
# pin then drives the pin alone. Clock pins and tied pins are left alone.
proc brno_buffer_macro_inputs {reach_um cell {tag min}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set added 0
  set seen 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver "NULL"
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "NULL" || [string match -nocase "*tie*" [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      incr seen
      lassign [$iterm getAvgXY] ok px py
      lassign [$driver getAvgXY] ok2 dx dy
      if {!$ok || !$ok2} {
        utl::error FLW 941 "macro_outputs: no place for [$inst getName]/[[$iterm getMTerm] getName] or its driver"
      }
      if {abs($dx - $px) + abs($dy - $py) <= $reach} {
        continue
      }
      set step [expr {round(3.0 * $dbu)}]
      set gaps [list [expr {$px - $x0}] left [expr {$x1 - $px}] right [expr {$py - $y0}] bottom [expr {$y1 - $py}] top]
      set side [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
      set bx $px
      set by $py
      switch $side {
        left   { set bx [expr {$x0 - $step}] }
        right  { set bx [expr {$x1 + $step}] }
        bottom { set by [expr {$y0 - $step}] }
        top    { set by [expr {$y1 + $step}] }
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        utl::error FLW 942 "macro_outputs: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
        -buffer_name brno_${tag}_$added
      incr added
    }
  }
  puts [format "macro_outputs: %d of %d driven macro inputs are driven from beyond %.0f um, %d buffers added" \
    $added $seen $reach_um $added]
  return $added
}
