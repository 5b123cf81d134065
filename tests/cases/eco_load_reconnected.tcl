# ECO check case: a logic flop's D moved onto a spare gate's output

# Change a copy of the revision
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set spare [$block findInst spare_0_0_nand2_0]
if {$spare eq "NULL"} {
  error "eco_load_reconnected: the revision holds no spare_0_0_nand2_0"
}

# Find the nearest logic flop, in order of distance and then of name
lassign [$spare getLocation] spare_x spare_y
set candidates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend candidates [list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] [$inst getName]]
}
lassign [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0] distance flop_name
set flop [$block findInst $flop_name]

# Drive a new net from the spare and move the flop's D onto it
$spare setDoNotTouch 0
set net [odb::dbNet_create $block eco_case_spare_net]
[$spare findITerm Y] connect $net
set pin [$flop findITerm D]
$pin disconnect
$pin connect $net
write_db $::env(CASE_OUT)
puts "eco_load_reconnected: $flop_name/D moved onto [$net getName] from [$spare getName]/Y"
