# Clock tree cost of the worst setup paths

# Run in openroad with the variables COST_DB, COST_SPEF, COST_LIBS (a list),
# COST_PERIOD (ns), COST_COUNT and COST_REPORT. The cost of a path is the late
# launch arrival less the early capture arrival and its reconvergence credit,
# and it is split into the skew without derates and what the derates add.

foreach name {COST_DB COST_SPEF COST_LIBS COST_PERIOD COST_COUNT COST_REPORT} {
  if {![info exists ::env($name)]} {
    error "clock_cost: $name is not set"
  }
}

# Load the layout and its parasitics
suppress_message STA 1212
foreach lib $::env(COST_LIBS) {
  read_liberty $lib
}
read_db $::env(COST_DB)
read_spef $::env(COST_SPEF)
set ::env(CLK_PERIOD_NS) $::env(COST_PERIOD)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow brno_ist_func.sdc]

# Read a pin's rising clock arrival in ns, late (max) or early (min)
proc clock_at {pin_name clock side} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set found [::clock_arrival::edges $vertex rise $side]
  set times {}
  dict for {key time} $found {
    if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "clock_cost: no $side arrival of $clock at $pin_name"
  }
  return [expr {1e9 * [tcl::mathfunc::$side {*}$times]}]
}

# List the clock pins of a path from its leaf to its source
proc clock_pins {path} {
  set names {}
  foreach pin [$path pins] {
    lappend names [get_full_name $pin]
  }
  return $names
}

# Collect the worst setup paths of every clock
set rows {}
set ends [sta::find_timing_paths -path_delay max -group_path_count $::env(COST_COUNT) -endpoint_path_count 1 \
  -sort_by_slack]
foreach end $ends {
  if {![$end is_check] || [$end target_clk_path] eq "NULL"} {
    continue
  }
  set launch_names [clock_pins [[$end path] start_path]]
  set capture_names [clock_pins [$end target_clk_path]]
  if {[llength $launch_names] < 2} {
    continue
  }
  set launch_pin [lindex $launch_names 1]
  set capture_pin [lindex $capture_names 0]
  set launch_clock [sta::get_name [sta::get_property $end startpoint_clock]]
  set capture_clock [sta::get_name [$end target_clk]]
  lappend rows [list [expr {1e9 * [$end slack]}] [get_full_name [[$end path] pin]] $launch_pin $launch_clock \
    $capture_pin $capture_clock [lrange $launch_names 1 end] $capture_names]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$::env(COST_COUNT) - 1}]]
puts "clock_cost: [llength $rows] paths at $::env(COST_PERIOD) ns"

# Find the deepest pin that both clock paths share
proc common_pin {launch capture} {
  set shared ""
  foreach a [lreverse $launch] b [lreverse $capture] {
    if {$a ne $b} {
      break
    }
    set shared $a
  }
  return $shared
}

# Measure the arrivals with the derates
set measured {}
foreach row $rows {
  lassign $row slack endpoint launch_pin launch_clock capture_pin capture_clock launch_names capture_names
  set late [clock_at $launch_pin $launch_clock max]
  set early [clock_at $capture_pin $capture_clock min]
  set shared [common_pin $launch_names $capture_names]
  set credit 0.0
  if {$shared ne "" && $launch_clock eq $capture_clock} {
    set credit [expr {[clock_at $shared $launch_clock max] - [clock_at $shared $launch_clock min]}]
  }
  lappend measured [list $late $early $credit $shared]
}

# Measure them again without derates
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
sta::worst_slack_cmd max
set nominal {}
foreach row $rows {
  lassign $row slack endpoint launch_pin launch_clock capture_pin capture_clock
  lappend nominal [list [clock_at $launch_pin $launch_clock max] [clock_at $capture_pin $capture_clock max]]
}

# Write the table
set out [open $::env(COST_REPORT) w]
puts $out [format "%8s %7s %7s %7s %7s %7s %7s  %-9s %-9s %-44s %s" slack launch capture credit skew derate cost \
  from to endpoint common_pin]
set over 0
set index 0
foreach row $rows values $measured plain $nominal {
  lassign $row slack endpoint launch_pin launch_clock capture_pin capture_clock
  lassign $values late early credit shared
  lassign $plain launch_nominal capture_nominal
  set cost [expr {$late - $early - $credit}]
  set skew [expr {$launch_nominal - $capture_nominal}]
  set derate [expr {$cost - $skew}]
  if {$cost > 0.1} {
    incr over
  }
  puts $out [format "%8.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %-9s %-9s %-44s %s" $slack $late $early $credit $skew \
    $derate $cost $launch_clock $capture_clock $endpoint [expr {$shared eq "" ? "-" : $shared}]]
  incr index
}
close $out
puts "clock_cost: $over of [llength $rows] paths lose more than 0.1 ns to the tree"
puts "clock_cost: table in $::env(COST_REPORT)"
