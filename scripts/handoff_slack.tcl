# Brno-IST port slack table

# Write the worst setup and hold slack of every signal port
# A row holds the port, its direction, the check, the slack in ns and the
# register at the other end of the path, or "none" where no path is timed.
proc write_port_slacks {file_name} {
  set stream [open $file_name w]
  puts $stream "port\tdirection\tcheck\tslack\tother_end"
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set rows 0
  set ports [dict create]
  foreach object [get_ports *] {
    dict set ports [get_full_name $object] $object
  }
  foreach port [lsort -dictionary [dict keys $ports]] {
    if {$port in $clock_ports} {
      continue
    }
    set object [dict get $ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output}} {
      continue
    }
    if {$direction eq "input"} {
      set side -from
    } else {
      set side -to
    }
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $side $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set slack none
      set other none
      foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} {
          set slack [format %.4f $value]
          if {$direction eq "input"} {
            set other [get_full_name [get_property $path endpoint]]
          } else {
            set other [get_full_name [get_property $path startpoint]]
          }
        }
      }
      puts $stream "$port\t$direction\t$check\t$slack\t$other"
      incr rows
    }
  }
  close $stream
  puts "handoff_slack: $rows port checks written to $file_name"
}
