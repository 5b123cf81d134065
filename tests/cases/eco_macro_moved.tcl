# ECO check case: one save memory macro moved 4.8 um east

# Damage a copy of the revision
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    break
  }
}

# Move it off its place, keeping its orientation and status
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + round(4.8 * $dbu)}] $y
$inst setPlacementStatus $status
write_db $::env(CASE_OUT)
puts "eco_macro_moved: [$inst getName] moved 4.8 um east"
