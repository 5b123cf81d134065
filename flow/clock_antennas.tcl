# Brno-IST antenna diodes on clock nets

# Stop when a clock net carries an antenna diode
# A diode adds a load to a clock net that the tree was never balanced with,
# and on a net already at Liberty's fanout limit it breaks the limit. Global
# routing gives clock nets jumpers or larger buffers instead (grt_post.tcl).
proc brno_check_clock_diodes {stage} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend found "[$inst getName] on [$net getName]"
      }
    }
  }
  if {[llength $found]} {
    utl::error FLW 940 "$stage: [llength $found] antenna diodes on clock nets: [join $found {, }]"
  }
  puts "$stage: no antenna diode on a clock net"
}
