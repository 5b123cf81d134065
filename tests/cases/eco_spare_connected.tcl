# ECO check case: one spare gate connected to the logic by metal

# Change a copy of the revision
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set spare [$block findInst spare_0_0_nand2_0]
if {$spare eq "NULL"} {
  error "eco_spare_connected: the revision holds no spare_0_0_nand2_0"
}

# Find the nearest logic output, in order of distance and then of name
lassign [$spare getLocation] spare_x spare_y
set candidates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend candidates [list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] [$inst getName] [$iterm getNet]]
    }
  }
}
lassign [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0] distance driver net

# Take input A off its tie and put it on that net
set pin [$spare findITerm A]
set tie_net [$pin getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$pin disconnect
$pin connect $net
$tie_net setDoNotTouch 1
write_db $::env(CASE_OUT)
puts "eco_spare_connected: [$spare getName]/A moved to [$net getName] of $driver"
