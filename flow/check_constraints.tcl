# Brno-IST constraint gate

# Load the placed database of the flow
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set failures {}

# Read the mode's constraints
# Every STA message while reading, such as a name that matches nothing, fails.
foreach sdc $::env(CHECK_SDC) {
  puts "check_constraints: reading $sdc"
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  foreach line [regexp -all -inline {\[(?:WARNING|ERROR) STA-\d+\][^\n]*} $text] {
    lappend failures "$sdc: $line"
  }
}

# Report the timer's own setup checks
check_setup -verbose

# Fail on unconstrained endpoints, unclocked registers, loops and bad generated clocks
# The timer also lists an endpoint that is held at a constant, or timed only by
# a set_max_delay from an unclocked input such as a reset. Both are passed once
# the pin is seen to be constant or to have a path with a finite slack. It also
# lists the clock pins of the spare flops, which a tie holds low until a later
# change uses them. Such a clock pin is passed only when it is held at a
# constant and its cell is a spare. Inputs without a delay are only reported,
# since each either reaches an endpoint or is bounded otherwise, as the resets
# are.
set kinds {
  endpoints {0 0 0 0 1 0 0}
  clocks {0 0 1 1 0 0 0}
  loops {0 0 0 0 0 1 0}
  generated {0 0 0 0 0 0 1}
}
foreach {kind flags} $kinds {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      set pin [get_pins -quiet $name]
      if {$kind eq "clocks" && [llength $pin] == 1 && [string match spare_* [get_full_name [$pin instance]]]
          && [sta::pin_sim_logic_value $pin] in {0 1}} {
        puts "check_constraints: $name of a spare is held at [sta::pin_sim_logic_value $pin]"
        continue
      }
      if {$kind eq "endpoints" && [llength $pin] == 1} {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          puts "check_constraints: $name is held at [sta::pin_sim_logic_value $pin]"
          continue
        }
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        if {$path ne "" && abs([get_property $path slack]) < 1e6} {
          puts "check_constraints: $name is timed from [get_full_name [get_property $path startpoint]] only"
          continue
        }
      }
      lappend failures "$kind: [lindex $finding 0] $name"
    }
  }
}

# Fail on outputs that no path reaches
# The timer lists an output whose delay was removed under neither of its
# checks, so every output that is not held at a constant is traced here.
foreach port [all_outputs] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    puts "check_constraints: [get_full_name $port] is held at $value"
    continue
  }
  set path [lindex [find_timing_paths -to $port -path_delay max] 0]
  if {$path eq "" || abs([get_property $path slack]) >= 1e6} {
    lappend failures "endpoints: output [get_full_name $port] has no timed path"
  }
}

# Report the verdict
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check_constraints: FAIL $failure"
  }
  exit 1
}
puts "check_constraints: PASS $::env(CHECK_SDC)"
