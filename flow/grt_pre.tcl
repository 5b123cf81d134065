# Brno-IST global routing hook

# Let new cells in a channel join its fence before each legalization
source [file join [file dirname [info script]] fence_join.tcl]

# Route the clock trunks on their fixed layers
source [file join [file dirname [info script]] clock_layers.tcl]

# Route the clock nets at the default width and spacing
# The tree builder gives 180 clock nets a non-default rule. Their wider
# spacing crowded the channel mouths, the nets between channels then went
# over the macros, where no track is left, and the overflow never cleared.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "grt_pre: $ruled clock nets routed without a non-default rule"

# Open more Metal3 tracks
# The pin channel's east mouth carries both of its macros' data and the west
# pins' nets, and overflowed horizontally with Metal3 at half capacity.
set_global_routing_layer_adjustment Metal3 0.35

# Drop the channel fences
# Every cell stands in its place by now. Repair and antenna diodes are
# legalized inside their commands, and the placer keeps a cell that belongs to
# no fence out of a fenced channel even when the fence is inclusive, so two
# diodes for gates in a channel found no site (DPL-0036).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
