# ECO check case: one unused spare flop freed for the placer and the resizer

# Damage a copy of the revision
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_*_sdfrbp_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $names]} {
  error "eco_spare_released: the revision holds no spare flop"
}
set inst [$block findInst [lindex $names 0]]

# Release it in place, keeping its master, location and nets
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
write_db $::env(CASE_OUT)
puts "eco_spare_released: [$inst getName] set PLACED and no longer do-not-touch"
