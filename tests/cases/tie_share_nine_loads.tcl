# Tie sharing case: nine loads on one tie

# Run in an ORFS session on a globally placed database (CASE_DB), with
# TIE_SHARE naming flow/tie_share.tcl. The loads of eight more tie cells are
# moved onto the first tie's net, and tie_share.tcl must stop with FLW-0946.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CASE_DB) 2_floorplan.sdc
set block [ord::get_db_block]

# Collect the tie-high cells
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
    lappend ties $inst
  }
}
set first_net [[[lindex $ties 0] findITerm L_HI] getNet]

# Move eight more ties' loads onto the first net
foreach tie [lrange $ties 1 8] {
  foreach iterm [[[$tie findITerm L_HI] getNet] getITerms] {
    if {[$iterm getInst] ne $tie} {
      $iterm disconnect
      $iterm connect $first_net
    }
  }
}
source $::env(TIE_SHARE)
