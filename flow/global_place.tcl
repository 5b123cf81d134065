# Brno-IST global placement hook

# Stitch the scan chains by location
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  puts "global_place: sourcing $scan_stitch"
  source $scan_stitch
} else {
  puts "global_place: no scan_stitch.tcl, chains stay unstitched"
}

# Share the tie cells among nearby constant pins
# The stitching has already dropped each scan output's tie.
source [file join [file dirname [info script]] tie_share.tcl]

# Add the spare cells
# Their ties come after the sharing, so that no logic pin shares a spare's
# tie net and repair stays free on every tie of the logic.
source [file join [file dirname [info script]] spares.tcl]
