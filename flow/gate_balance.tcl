# Brno-IST clock gate balance

# Bring each gated branch of clk to the ungated registers' mean
# The tree builder feeds each clock gate through its own chain of delay
# buffers, sized from its estimate of the gated branch, and the gated
# registers came out 0.34 ns early to 0.52 ns late against the ungated ones
# on the first routed base. An early gate gets delay cells in front of its
# clock pin. A late gate is moved up its feeding chain, one buffer at a time,
# onto a net with room under the fanout limit of 8. Each pass changes every
# gate by one step and then times the tree again. A gate may turn back once,
# after a step that overshot, and is then held where it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::gate_tolerance 0.06
set ::gate_master sg13g2_slgcp_1

# Find the cell that drives a net, or NULL
proc gate_balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Tell whether a cell only repeats the clock
proc gate_balance_repeater {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}
}

# Find the clock gate or mux at the head of a register's branch
proc gate_balance_head {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [gate_balance_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {![gate_balance_repeater $cell]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Group the clk registers' mean arrivals by the head of their branch
proc gate_balance_groups {} {
  set found [dict create]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk]} {
    error "gate_balance: clk reaches no register"
  }
  dict for {pin corners} [dict get $latencies clk] {
    if {![dict exists $corners slow]} {
      error "gate_balance: no slow arrival at [sta::get_full_name $pin]"
    }
    set head [gate_balance_head [sta::sta_to_db_inst [$pin instance]]]
    if {$head eq ""} {
      continue
    }
    dict lappend found [$head getName] [expr {1e9 * [dict get $corners slow]}]
  }
  return $found
}

# Put a delay cell in front of a gate's clock pin, one row above the gate
# When the nearest other cell on the gate's clock net is over 80 um away, the
# cell takes the long wire, and it is an sg13g2_buf_8 whatever the step asks.
# A delay cell's input has a quarter of the gate's clock pin area: on the
# first build of the refused-start repair, 185 um of Metal4 from a leaf
# buffer to an sg13g2_dlygate4sd1_1 beside its gate gave a cumulative antenna
# ratio of 354 against 200, which only a diode could repair. The buffer's
# input has 6.6 times that area. A delay cell put next to the far cell
# instead drove the long wire itself and overshot, and 11 gates were held up
# to 0.28 ns early. Later steps go between this cell and the gate.
set ::gate_delay_count 0
set ::gate_delay_reach 80.0
proc gate_balance_delay {gate master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  lassign [$gate getLocation] x y
  set nearest ""
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $gate} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set name gate_clock_delay_$::gate_delay_count
  if {$nearest ne "" && $nearest > $::gate_delay_reach} {
    puts [format "gate_balance: %s is an sg13g2_buf_8 at the end of %.0f um on %s" $name $nearest [$net getName]]
    set master sg13g2_buf_8
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x [expr {$y + round(3.78 * $dbu)}]
  $cell setPlacementStatus PLACED
  set feed [odb::dbNet_create $block gate_clock_delay_net_$::gate_delay_count]
  $feed setSigType CLOCK
  incr ::gate_delay_count
  $pin disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $feed
  $pin connect $feed
}

# Move a gate's clock pin one repeater up its chain
# A delay cell of this script in front of the gate is taken out first. The
# repeater left without loads is removed.
proc gate_balance_advance {gate} {
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  set driver [gate_balance_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set repeater [$driver getInst]
  if {![gate_balance_repeater $repeater] || [$repeater getName] eq "clock_root_buffer"} {
    return 0
  }
  set upstream [[$repeater findITerm A] getNet]
  set own [string match gate_clock_delay_* [$repeater getName]]
  if {!$own && [llength [$upstream getITerms]] > 8} {
    return 0
  }
  $pin disconnect
  $pin connect $upstream
  if {[llength [$net getITerms]] == 1} {
    [$repeater findITerm A] disconnect
    [$repeater findITerm X] disconnect
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  return 1
}

# Balance in passes until every gate is within the tolerance
proc gate_balance {label} {
  set block [ord::get_db_block]
  set direction [dict create]
  set turned [dict create]
  for {set pass 1} {$pass <= 8} {incr pass} {
    estimate_parasitics -placement
    set groups [gate_balance_groups]
    set target ""
    set gates {}
    dict for {head times} $groups {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set cell [$block findInst $head]
      if {[[$cell getMaster] getName] eq $::gate_master} {
        lappend gates [list $cell $mean]
      } elseif {$head eq "u_clk_mux.u_mux"} {
        set target $mean
      }
    }
    if {$target eq ""} {
      error "gate_balance: no ungated clk registers behind u_clk_mux.u_mux"
    }
    set early 0
    set late 0
    set stuck 0
    set worst 0.0
    foreach entry $gates {
      lassign $entry cell mean
      set gap [expr {$target - $mean}]
      set worst [expr {max($worst, abs($gap))}]
      set name [$cell getName]
      set way [expr {$gap > $::gate_tolerance ? "delay" : ($gap < -$::gate_tolerance ? "advance" : "")}]
      if {$way eq ""} {
        continue
      }
      if {[dict exists $direction $name] && [dict get $direction $name] ne $way} {
        if {[dict exists $turned $name]} {
          incr stuck
          continue
        }
        dict set turned $name 1
      }
      dict set direction $name $way
      if {$way eq "delay"} {
        gate_balance_delay $cell [expr {$gap > 0.22 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
        incr early
      } elseif {[gate_balance_advance $cell]} {
        incr late
      } else {
        dict set direction $name held
        incr stuck
      }
    }
    puts [format "gate_balance: %s pass %d, ungated mean %.3f ns, %d gates, worst gap %.3f ns, %d delayed, %d advanced, %d held" \
      $label $pass $target [llength $gates] $worst $early $late $stuck]
    if {$early + $late == 0} {
      break
    }
  }
  foreach entry $gates {
    lassign $entry cell mean
    puts [format "gate_balance: %s %s registers at %.3f ns" $label [$cell getName] $mean]
  }
}
