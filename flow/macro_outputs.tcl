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

# Tell whether a cell is among the flow's DONT_USE_CELLS patterns
proc brno_is_dont_use {cell_name} {
  if {![info exists ::env(DONT_USE_CELLS)]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $cell_name]} {
      return 1
    }
  }
  return 0
}

# Read the tightest input transition limit of the macros' slow Liberty
proc brno_macro_slew_limit {} {
  set limit {}
  foreach lib $::env(ADDITIONAL_LIBS) {
    set in [open $lib]
    set text [read $in]
    close $in
    foreach {all value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.eE+-]+)"?\s*;} $text] {
      if {$limit eq {} || $value < $limit} {
        set limit $value
      }
    }
  }
  if {$limit eq {}} {
    utl::error FLW 944 "macro_outputs: no max_transition in $::env(ADDITIONAL_LIBS)"
  }
  return $limit
}

# Size up the drivers of macro inputs whose transition nears the limit
# A net that the routed repair changes is timed on its placed length until it
# is routed again, and its routed wire can be much longer. On run 20 the
# second repair pass gave the sg13g2_sdfrbp_1 write register of an A_DIN pin
# a second load 200 um away; its transition read below 80% of the pin's
# 0.595 ns limit on the estimate and 0.617 ns once routed. Each driver of a
# macro input whose transition is above the given fraction of the limit goes
# to the next drive strength of its function, up to three steps, so that a
# routed wire half as long again still meets the limit.
proc brno_size_macro_drivers {fraction} {
  set block [ord::get_db_block]
  set limit [brno_macro_slew_limit]
  set target [expr {$fraction * $limit}]
  set resized 0
  set seen 0
  set left {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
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
      if {$driver eq "NULL"} {
        continue
      }
      set dinst [$driver getInst]
      if {[string match -nocase "*tie*" [[$dinst getMaster] getName]]} {
        continue
      }
      incr seen
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        utl::error FLW 945 "macro_outputs: no timing pin for $name"
      }
      for {set step 0} {$step < 3} {incr step} {
        set slew [get_property $pin slew_max]
        if {$slew <= $target} {
          break
        }
        set master [[$dinst getMaster] getName]
        if {![regexp {^(.*)_([0-9]+)$} $master -> function size]} {
          break
        }
        set bigger {}
        foreach cell [get_lib_cells ${function}_*] {
          set cell_name [get_name $cell]
          if {[regexp "^[string map {. \\.} $function]_(\[0-9\]+)\$" $cell_name -> other]
              && $other > $size && ![brno_is_dont_use $cell_name]
              && ($bigger eq {} || $other < [lindex $bigger 0])} {
            set bigger [list $other $cell_name]
          }
        }
        if {$bigger eq {}} {
          break
        }
        puts [format "macro_outputs: %s at %.3f ns, %s %s to %s" $name $slew [$dinst getName] $master [lindex $bigger 1]]
        replace_cell [$dinst getName] [lindex $bigger 1]
        incr resized
      }
      set slew [get_property $pin slew_max]
      if {$slew > $target} {
        lappend left [format "%s %.3f ns" $name $slew]
      }
    }
  }
  puts [format "macro_outputs: %d driven macro inputs, %d drivers sized up, %d left above %.3f ns" \
    $seen $resized [llength $left] $target]
  foreach entry $left {
    puts "macro_outputs: left above: $entry"
  }
  return $resized
}
