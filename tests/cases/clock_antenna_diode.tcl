# Clock check case: an antenna diode on the clk root net

# Damage a copy of the database
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set root [$block findInst clock_root_buffer]
if {$root eq "NULL"} {
    error "clock_root_buffer not found"
}
set net [[$root findITerm X] getNet]

# Put a diode on the root net beside its buffer
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] clock_case_diode]
[$diode findITerm A] connect $net
lassign [$root getLocation] x y
$diode setLocation $x [expr {$y + [[$root getMaster] getHeight]}]
$diode setPlacementStatus PLACED
write_db $::env(CASE_OUT)
puts "clock_antenna_diode: [$diode getName] added on [$net getName]"
