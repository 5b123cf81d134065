# ECO check case: one cell more resized than the budget allows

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

# Swap buffers to the next drive strength until one is over the budget
set resized 0
foreach inst [$block getInsts] {
  if {$resized == $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_(\d+)$} $name -> drive]} {
    set larger [[ord::get_db] findMaster sg13g2_buf_[expr {$drive * 2}]]
    if {$larger ne "NULL" && [$inst swapMaster $larger]} {
      incr resized
    }
  }
}
write_db $::env(CASE_OUT)
puts "eco_over_budget: $resized of $counted instances resized, budget [expr {int($counted * 0.03)}]"
