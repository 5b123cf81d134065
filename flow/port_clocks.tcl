# Brno-IST port register clock trim

# Delay the clock of port registers that come early
# The port budgets count from the clock's mean arrival, and the registers at
# the ports stay within 2% of the period of it (0.15 ns for clk). The chains
# are stitched from the south-west corner, next to the clock root, so some of
# their first and last registers came up to 0.25 ns early. Each register more
# than 0.08 ns early gets a cell of its own in front of its clock pin, at the
# slow corner a sg13g2_buf_1 (about 0.1 ns) or, beyond 0.2 ns early, a
# sg13g2_dlygate4sd1_1 (about 0.22 ns). Arrivals are read as the mean is,
# without the derates.
set block [ord::get_db_block]
# The limit keeps 0.07 ns of the band for the routed wires, which read one
# register 0.045 ns earlier than the estimate (run 25).
set early_limit 0.08
set budget_ports [get_ports {chain_so* chain_si* chain_se capture_* quiesce_* core_release fault s_axi_* \
  dft_scan_in* dft_scan_out*}]

# Find the registers on the budgeted ports' paths
set ends [concat [get_fanout -from $budget_ports -endpoints_only -flat] \
  [get_fanin -to $budget_ports -startpoints_only -flat]]
set registers {}
foreach pin $ends {
  if {![$pin is_top_level_port]} {
    dict set registers [get_full_name [$pin instance]] 1
  }
}

# Trim each early register at the slow corner
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set trimmed 0
foreach clock {clk axi_clk} {
  set mean [mean_clock_arrival $clock slow]
  dict for {pin corners} [dict get $arrivals $clock] {
    set name [get_full_name [$pin instance]]
    if {![dict exists $registers $name]} {
      continue
    }
    set offset [expr {[dict get $corners slow] * 1e9 - $mean}]
    if {$offset >= -$early_limit} {
      continue
    }
    set clock_pin [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
    lassign [[$clock_pin getInst] getLocation] x y
    set master [expr {$offset < -0.2 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "port_clock_trim_$trimmed"]
    set feed [odb::dbNet_create $block "port_clock_trim_net_$trimmed"]
    $feed setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $feed
    [$buffer findITerm X] connect $feed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "port_clocks: %s %.3f ns early of the %s mean" $name [expr {-$offset}] $clock]
    incr trimmed
  }
}
puts "port_clocks: $trimmed port registers trimmed"
