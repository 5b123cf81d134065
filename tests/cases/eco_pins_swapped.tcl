# ECO check case: pin swaps on one cell more than the budget allows

# Damage a copy of the revision
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Count the instances as the ECO check does
set counted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_ANTENNACELL}} {
    incr counted
  }
}
set wanted [expr {int($counted * 0.03) + 1}]

# Exchange the nets of the two inputs of NAND gates until one is over the budget
set swapped 0
foreach inst [$block getInsts] {
  if {$swapped == $wanted} {
    break
  }
  if {![regexp {^sg13g2_nand2_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  set a [$inst findITerm A]
  set b [$inst findITerm B]
  set net_a [$a getNet]
  set net_b [$b getNet]
  if {$net_a eq "NULL" || $net_b eq "NULL" || [$net_a getName] eq [$net_b getName]} {
    continue
  }
  $a disconnect
  $b disconnect
  $a connect $net_b
  $b connect $net_a
  incr swapped
}
write_db $::env(CASE_OUT)
puts "eco_pins_swapped: $swapped of $counted instances with swapped inputs, budget [expr {int($counted * 0.03)}]"
