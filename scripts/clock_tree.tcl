# Clock tree measurement

namespace eval clock_tree {
    variable misses 0
    variable lines {}
    variable input_ports {}
    variable output_ports {}
    variable clock_slew_limits {}

    # Limits of the specification's clock tree, in ns
    # The lead band runs from 0.90 ns, below which the write-data pins miss hold
    # at a 0.15 ns clock transition once the derate has taken its share, to
    # 1.30 ns, which keeps the write side's setup cost within 0.2 ns of the
    # budget's figure. Port registers stay within 2% of their clock's period
    # of its mean (0.15 ns for clk). The axi_clk band is clk's 0.15 ns, since a
    # path between the domains sees the difference of the means as skew.
    variable lead_low 0.90
    variable lead_high 1.30
    variable macro_slew_limit 0.20
    variable port_offset_share 0.02
    variable fanout_limit 8
    variable axi_band 0.15
    variable mode_clocks {func {clk axi_clk} shift {test_clk}}
}

proc clock_tree::say {text} {
    variable lines
    puts "clock_tree: $text"
    flush stdout
    lappend lines $text
}

proc clock_tree::judge {name passed detail} {
    variable misses
    if {!$passed} {
        incr misses
    }
    say "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

proc clock_tree::setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "$name is not set"
}

proc clock_tree::ns {value} {
    return [format %.3f $value]
}

# List ports once each, in the order of their names
# The objects are handles, which lsort would order by memory address.
proc clock_tree::by_name {ports} {
    set named {}
    foreach port $ports {
        dict set named [get_full_name $port] $port
    }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Note the ports and clock slew limits that the constraints set
proc clock_tree::record_constraints {} {
    rename ::set_input_delay ::clock_tree::sdc_set_input_delay
    proc ::set_input_delay {args} {
        lappend ::clock_tree::input_ports {*}[lindex $args end]
        uplevel 1 [list ::clock_tree::sdc_set_input_delay {*}$args]
    }
    rename ::set_output_delay ::clock_tree::sdc_set_output_delay
    proc ::set_output_delay {args} {
        lappend ::clock_tree::output_ports {*}[lindex $args end]
        uplevel 1 [list ::clock_tree::sdc_set_output_delay {*}$args]
    }

    # A limit on clock objects binds the clock paths unless it names -data_path alone.
    rename ::set_max_transition ::clock_tree::sdc_set_max_transition
    proc ::set_max_transition {args} {
        set flags [lsearch -all -inline -glob $args -*]
        set values [lsearch -all -inline -not -glob $args -*]
        if {"-data_path" ni $flags || "-clock_path" in $flags} {
            foreach object [lindex $values 1] {
                if {[sta::object_type $object] eq "Clock"} {
                    dict lappend ::clock_tree::clock_slew_limits [get_name $object] [lindex $values 0]
                }
            }
        }
        uplevel 1 [list ::clock_tree::sdc_set_max_transition {*}$args]
    }
}

# Walk a clock from its source ports through buffers, gates and muxes
# Returns a list of {net driver loads net_object} with the loads as STA pins.
proc clock_tree::tree_nets {clock} {
    set nets {}
    set seen {}
    set drivers {}
    foreach port [get_property $clock sources] {
        set pin [sta::find_pin [get_full_name $port]]
        lappend drivers [list $pin [[$pin term] net]]
    }
    while {[llength $drivers]} {
        set drivers [lassign $drivers entry]
        lassign $entry driver net
        if {$net eq "NULL" || $net eq ""} continue
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set loads {}
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {$pin eq $driver || ![$pin is_load]} continue
            lappend loads $pin
            set instance [$pin instance]
            set outputs [$instance pin_iterator]
            while {[$outputs has_next]} {
                set output [$outputs next]
                if {[$output is_driver] && [sta::is_clock $output]} {
                    lappend drivers [list $output [$output net]]
                }
            }
            $outputs finish
        }
        $pins finish
        lappend nets [list $name $driver $loads $net]
    }
    return $nets
}

proc clock_tree::main {} {
    variable lead_low
    variable lead_high
    variable macro_slew_limit
    variable port_offset_share
    variable fanout_limit
    variable axi_band
    variable mode_clocks
    variable input_ports
    variable output_ports
    variable clock_slew_limits
    variable misses

    set database [setting CLOCK_DB]
    set mode [setting CLOCK_MODE]
    set corner [setting CLOCK_CORNER]
    set constraints [setting CLOCK_SDC]
    set libraries [setting CLOCK_LIBS]
    set layer_rc [setting CLOCK_RC]
    set spef [setting CLOCK_SPEF none]
    set report_file [setting CLOCK_REPORT]
    if {![dict exists $mode_clocks $mode]} {
        error "mode $mode is neither func nor shift"
    }
    if {$corner ni {slow fast}} {
        error "corner $corner is neither slow nor fast"
    }
    set signed_corner [expr {$corner eq "slow"}]

    # Check every input before loading
    foreach file [concat [list $database] $layer_rc $constraints $libraries [expr {$spef eq "none" ? {} : $spef}]] {
        if {![file readable $file]} {
            error "$file is missing"
        }
    }

    # Load the database and the corner's Liberty
    say "$mode mode, $corner corner, reading $database"
    read_db $database
    foreach library $libraries {
        read_liberty $library
    }

    # Annotate parasitics
    foreach file $layer_rc {
        source $file
    }
    if {$spef eq "none"} {
        estimate_parasitics -placement
        set parasitics estimated
        say "parasitics estimated from placement (estimate_parasitics -placement)"
    } else {
        read_spef $spef
        set parasitics spef
        say "parasitics read from $spef"
    }

    # Read the mode's constraints with the tree propagated
    record_constraints
    set ::clock_tree_built 1
    foreach file $constraints {
        say "reading $file"
        source $file
    }
    foreach name {latencies at_vertex macros} {
        if {[info commands ::clock_arrival::$name] eq ""} {
            error "the sign-off library's ::clock_arrival::$name is missing, so the mean can't be matched"
        }
    }

    # Measure the register arrivals of each clock
    set clocks [dict get $mode_clocks $mode]
    set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
    set register_clock {}
    set summary {}
    foreach clock $clocks {
        if {[llength [get_clocks -quiet $clock]] == 0} {
            error "clock $clock is not defined in $mode mode"
        }
        if {![dict exists $arrivals $clock]} {
            error "clock $clock reaches no register with a propagated arrival"
        }
        set times {}
        dict for {pin corners} [dict get $arrivals $clock] {
            set time [expr {1e9 * [lindex [dict values $corners] 0]}]
            lappend times $time
            dict set register_clock [get_full_name [$pin instance]] [list $clock $time]
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set library_mean [mean_clock_arrival $clock]
        if {abs($mean - $library_mean) > 0.001} {
            error "mean arrival of $clock is [ns $mean] ns here and [ns $library_mean] ns from mean_clock_arrival"
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set summary $clock [dict create registers [llength $times] min $low mean $library_mean max $high \
            skew [expr {$high - $low}]]
        say "$clock: [llength $times] registers, arrival min [ns $low] mean [ns $library_mean] max [ns $high] ns, skew [ns [expr {$high - $low}]] ns"
    }
    set main_clock [lindex $clocks 0]
    set main_mean [dict get $summary $main_clock mean]

    # Measure each macro clock pin against the register mean
    set macro_rows {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        set pin [get_pins -quiet "[$instance getName]/A_CLK"]
        if {[llength $pin] != 1} {
            error "[$instance getName] has no A_CLK pin"
        }
        set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $at $main_clock]} {
            error "$main_clock does not reach [get_full_name $pin]"
        }
        set arrival [expr {1e9 * [lindex [dict values [dict get $at $main_clock]] 0]}]
        lappend macro_rows [list [get_full_name $pin] $arrival [expr {$main_mean - $arrival}] [get_property $pin slew_max]]
    }
    if {[llength $macro_rows] != 14} {
        error "found [llength $macro_rows] macro clock pins, not 14"
    }
    set leads [lmap row $macro_rows {lindex $row 2}]
    set macro_slews [lmap row $macro_rows {lindex $row 3}]
    set lead_min [tcl::mathfunc::min {*}$leads]
    set lead_max [tcl::mathfunc::max {*}$leads]
    set macro_slew_max [tcl::mathfunc::max {*}$macro_slews]
    say "macro lead [ns $lead_min] to [ns $lead_max] ns, clock transition at A_CLK up to [ns $macro_slew_max] ns"

    # Find the registers on paths from and to ports with a budget
    set port_rows {}
    set inputs [clock_tree::by_name $input_ports]
    set outputs [clock_tree::by_name $output_ports]
    set ends {}
    if {[llength $inputs]} {
        lappend ends {*}[get_fanout -from $inputs -endpoints_only -flat]
    }
    if {[llength $outputs]} {
        lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
    }
    set port_registers {}
    foreach pin $ends {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $register_clock $name]} {
            dict set port_registers $name [dict get $register_clock $name]
        }
    }
    if {![dict size $port_registers]} {
        error "no register found on the paths of [llength $inputs] input and [llength $outputs] output ports"
    }
    set port_offset_max 0.0
    set port_misses {}
    dict for {name entry} $port_registers {
        lassign $entry clock time
        set offset [expr {$time - [dict get $summary $clock mean]}]
        set port_offset_limit [expr {$port_offset_share * [get_property [get_clocks $clock] period]}]
        lappend port_rows [list $name $clock $offset]
        set port_offset_max [expr {max($port_offset_max, abs($offset))}]
        if {abs($offset) > $port_offset_limit} {
            lappend port_misses "$name [ns $offset]"
        }
    }
    say "[dict size $port_registers] port registers of [llength $inputs] inputs and [llength $outputs] outputs, up to [ns $port_offset_max] ns from their mean"

    # Walk the tree for fanout, slew, Liberty's limits and diodes
    set block [ord::get_db_block]
    set diodes {}
    set limit_misses {}
    set limit_reports {}
    set tree_rows {}
    set fanout_max 0
    set fanout_misses {}
    set tree_slew_max 0.0
    set slew_rows {}
    set slew_misses {}
    foreach clock $clocks {
        set limits [expr {[dict exists $clock_slew_limits $clock] ? [dict get $clock_slew_limits $clock] : {}}]
        set limit [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : ""}]
        foreach entry [tree_nets [get_clocks $clock]] {
            lassign $entry net driver loads net_object
            set fanout [llength $loads]
            foreach pin $loads {
                set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
                if {$master ne "NULL" && [$master getType] eq "CORE_ANTENNACELL"} {
                    dict set diodes [get_full_name [$pin instance]] $net
                }
            }
            sta::redirect_string_begin
            report_check_types -net $net_object -max_capacitance -max_slew -max_fanout -violators
            set text [sta::redirect_string_end]
            if {[string trim $text] ne ""} {
                lappend limit_misses $net
                lappend limit_reports $text
            }
            lappend tree_rows [list $clock $net $fanout]
            set fanout_max [expr {max($fanout_max, $fanout)}]
            if {$fanout > $fanout_limit} {
                lappend fanout_misses "$net $fanout"
            }
            foreach pin [concat [list $driver] $loads] {
                set slew [get_property $pin slew_max]
                lappend slew_rows [list $clock [get_full_name $pin] $slew]
                set tree_slew_max [expr {max($tree_slew_max, $slew)}]
                if {$limit ne "" && $slew > $limit} {
                    lappend slew_misses "[get_full_name $pin] [ns $slew]"
                }
            }
        }
    }
    say "[llength $tree_rows] clock tree nets, fanout up to $fanout_max, slew up to [ns $tree_slew_max] ns"

    # Find diodes on clock nets of every mode
    foreach instance [$block getInsts] {
        if {[[$instance getMaster] getType] ne "CORE_ANTENNACELL"} continue
        foreach iterm [$instance getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                dict set diodes [$instance getName] [$net getName]
            }
        }
    }
    set diode_misses [lmap {instance net} $diodes {format "%s on %s" $instance $net}]
    say "[dict size $diodes] antenna diodes on clock nets, [llength $limit_misses] clock tree nets over a Liberty limit"

    # Judge the figures
    set lead_misses [lmap row $macro_rows {
        if {[lindex $row 2] >= $lead_low && [lindex $row 2] <= $lead_high} continue
        format "%s %s" [lindex $row 0] [ns [lindex $row 2]]
    }]
    set macro_slew_misses [lmap row $macro_rows {
        if {[lindex $row 3] < $macro_slew_limit} continue
        format "%s %s" [lindex $row 0] [ns [lindex $row 3]]
    }]
    if {$signed_corner} {
        judge "macro lead" [expr {![llength $lead_misses]}] \
            "[ns $lead_min] to [ns $lead_max] ns, band $lead_low to $lead_high ns[miss_list $lead_misses]"
        judge "macro clock transition" [expr {![llength $macro_slew_misses]}] \
            "up to [ns $macro_slew_max] ns, limit under $macro_slew_limit ns[miss_list $macro_slew_misses]"
    } else {
        say "macro lead and transition are not judged at the fast corner"
    }
    judge "port registers" [expr {![llength $port_misses]}] \
        "[dict size $port_registers] within [ns $port_offset_max] ns of their clock's mean, limit [expr {100 * $port_offset_share}]% of the period[miss_list $port_misses]"
    judge "fanout" [expr {![llength $fanout_misses]}] \
        "[llength $tree_rows] nets, up to $fanout_max loads, limit $fanout_limit[miss_list $fanout_misses]"
    judge "antenna diodes" [expr {![llength $diode_misses]}] \
        "[llength $diode_misses] on clock nets, none allowed[miss_list $diode_misses]"
    judge "clock net limits" [expr {![llength $limit_misses]}] \
        "[llength $limit_misses] of [llength $tree_rows] nets over Liberty's capacitance, slew or fanout limit[miss_list $limit_misses]"
    if {[dict size $clock_slew_limits]} {
        judge "clock path slew" [expr {![llength $slew_misses]}] \
            "up to [ns $tree_slew_max] ns at the tree's pins, limits [join [lmap {clock limits} $clock_slew_limits {format "%s %s ns" $clock [tcl::mathfunc::min {*}$limits]}] ", "][miss_list $slew_misses]"
    } else {
        say "the constraints set no slew limit on clock paths, so the tree's slew (up to [ns $tree_slew_max] ns) is not judged"
    }
    set axi_offset ""
    if {$mode eq "func"} {
        set axi_offset [expr {[dict get $summary axi_clk mean] - [dict get $summary clk mean]}]
        if {$signed_corner} {
            judge "axi_clk mean" [expr {abs($axi_offset) <= $axi_band}] \
                "[ns $axi_offset] ns from the clk mean, band $axi_band ns"
        } else {
            say "axi_clk mean [ns $axi_offset] ns from the clk mean, not judged at the fast corner"
        }
    }

    # Write the report
    set out [open $report_file w]
    puts $out "Clock tree of $database"
    puts $out "Mode $mode, corner $corner, parasitics $parasitics, constraints $constraints"
    puts $out ""
    puts $out [format "%-10s %9s %9s %9s %9s %9s" clock registers min_ns mean_ns max_ns skew_ns]
    foreach clock $clocks {
        set figures [dict get $summary $clock]
        puts $out [format "%-10s %9d %9.3f %9.3f %9.3f %9.3f" $clock [dict get $figures registers] \
            [dict get $figures min] [dict get $figures mean] [dict get $figures max] [dict get $figures skew]]
    }
    if {$axi_offset ne ""} {
        puts $out "axi_clk mean minus clk mean: [ns $axi_offset] ns"
    }
    puts $out ""
    puts $out [format "%-48s %10s %8s %13s" "macro clock pin" arrival_ns lead_ns transition_ns]
    foreach row [lsort -index 0 $macro_rows] {
        puts $out [format "%-48s %10.3f %8.3f %13.3f" {*}$row]
    }
    puts $out ""
    puts $out "Port registers furthest from their clock's mean"
    foreach row [lrange [lsort -real -decreasing -index 2 [lmap row $port_rows {lreplace $row 2 2 [expr {abs([lindex $row 2])}]}]] 0 9] {
        puts $out [format "  %-60s %-8s %7.3f" {*}$row]
    }
    puts $out ""
    puts $out "Clock tree nets with the most loads"
    foreach row [lrange [lsort -integer -decreasing -index 2 $tree_rows] 0 9] {
        puts $out [format "  %-8s %-60s %5d" {*}$row]
    }
    puts $out ""
    puts $out "Antenna diodes on clock nets"
    foreach line $diode_misses {
        puts $out "  $line"
    }
    puts $out ""
    puts $out "Clock tree nets over a Liberty limit"
    foreach text [lrange $limit_reports 0 9] {
        puts $out [string trimright $text]
    }
    puts $out ""
    puts $out "Clock tree pins with the highest slew"
    foreach row [lrange [lsort -real -decreasing -index 2 $slew_rows] 0 9] {
        puts $out [format "  %-8s %-60s %7.3f" {*}$row]
    }
    puts $out ""
    foreach line $clock_tree::lines {
        puts $out $line
    }
    close $out

    # Write one summary row per clock
    set rows {}
    foreach clock $clocks {
        set figures [dict get $summary $clock]
        set main [expr {$clock eq $main_clock}]
        lappend rows [format "%-6s %-5s %-10s %-9s %7.3f %7.3f %7.3f %7.3f %15s %9s %9.3f %7d %s" \
            $mode $corner $parasitics $clock [dict get $figures min] [dict get $figures mean] [dict get $figures max] \
            [dict get $figures skew] \
            [expr {$main ? "[ns $lead_min]..[ns $lead_max]" : "-"}] \
            [expr {$main ? [ns $macro_slew_max] : "-"}] $port_offset_max $fanout_max \
            [expr {$misses ? "FAIL ($misses)" : "PASS"}]]
    }
    set out [open [file rootname $report_file].summary w]
    puts $out [join $rows \n]
    close $out
    say "report written to $report_file"
    return $misses
}

proc clock_tree::miss_list {misses} {
    if {![llength $misses]} {
        return ""
    }
    set shown [join [lrange $misses 0 4] ", "]
    if {[llength $misses] > 5} {
        append shown " and [expr {[llength $misses] - 5}] more"
    }
    return ", misses: $shown"
}

# Run, and fail on any error as well as on a miss
if {[catch {clock_tree::main} misses]} {
    puts "clock_tree: FAIL measurement: $misses"
    exit 2
}
puts "clock_tree: $misses failed"
exit [expr {$misses ? 1 : 0}]
