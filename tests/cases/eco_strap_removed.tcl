# ECO check case: one shape of the VDD grid removed

# Damage a copy of the revision
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set net [$block findNet VDD]
set wire [lindex [$net getSWires] 0]
set box [lindex [$wire getWires] 0]
set layer [[$box getTechLayer] getName]
odb::dbSBox_destroy $box
write_db $::env(CASE_OUT)
puts "eco_strap_removed: a VDD shape on $layer removed"
