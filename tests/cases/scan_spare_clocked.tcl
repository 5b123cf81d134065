# Clock a spare flop that stays out of the chains

set block [ord::get_db_block]
set spare [$block findInst spare_0_0_sdfrbp_0]
if {$spare eq "NULL"} {
    error "scan_spare_clocked: the database holds no spare_0_0_sdfrbp_0"
}

# Take the clock net of the first chain flop by name
set names [lsort [lmap inst [$block getInsts] {
    expr {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
        ? [$inst getName] : [continue]}
}]]
set clock [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]

# Move the spare's clock pin from its tie to that net
set pin [$spare findITerm CLK]
set tie_net [$pin getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$pin disconnect
$pin connect $clock
puts "scan_spare_clocked: CLK of [$spare getName] moved to [$clock getName]"
