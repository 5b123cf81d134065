# Clock check case: one leaf net given the registers of two more leaves

# Damage a copy of the database
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Find three leaf nets of registers
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_clk_main_regs [$net getName]]} {
        continue
    }
    lappend leaves $net
    if {[llength $leaves] == 3} {
        break
    }
}
if {[llength $leaves] != 3} {
    error "fewer than three clk register leaves found"
}

# Move the clock pins of the second and third leaf onto the first
set target [lindex $leaves 0]
set moved 0
foreach net [lrange $leaves 1 end] {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm disconnect
            $iterm connect $target
            incr moved
        }
    }
}
write_db $::env(CASE_OUT)
puts "clock_leaf_overloaded: $moved register clock pins moved onto [$target getName]"
