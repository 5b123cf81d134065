# Brno-IST clock tree, before the tree

# Route and estimate the trunks on fixed layers
source [file join [file dirname [info script]] clock_layers.tcl]

# Take the macros off the clock
# The tree builder would balance the 14 A_CLK pins with the registers. They are
# disconnected here and get a branch of their own after the tree, so that they
# are clocked ahead of the registers (see clock_branches.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set ::macro_clock_net [[$pin getNet] getName]
  $pin disconnect
  lappend ::macro_clock_pins [$inst getName]
}
puts "cts_pre: [llength $::macro_clock_pins] macro clock pins taken off $::macro_clock_net"

# Let new cells in a channel join its fence before each legalization
# Clock and repair buffers belong to no group, and the detailed placer would
# push those that the tree builder or repair drops in a channel out of its
# exclusive fence, away from the registers and macro pins that they drive.
source [file join [file dirname [info script]] fence_join.tcl]

# Buffer the clock mux outputs
# A mux (sg13g2_mux2_2) would drive the long net to its tree's centre
# itself, which cost 0.6 ns at the slow corner. A strong buffer beside it
# drives that net instead. On axi_clk the buffer also keeps the tree's
# load off the delay cells that clock_branches.tcl puts behind the mux.
proc buffer_clock_root {mux_name buffer_name} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  set output [$mux findITerm X]
  set tree [$output getNet]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $buffer_name]
  set feed [odb::dbNet_create $block ${buffer_name}_net]
  $feed setSigType CLOCK
  $output disconnect
  $output connect $feed
  [$root findITerm A] connect $feed
  [$root findITerm X] connect $tree
  lassign [$mux getLocation] x y
  $root setLocation [expr {$x + [[$mux getMaster] getWidth]}] $y
  $root setPlacementStatus PLACED
  puts "cts_pre: $buffer_name drives [$tree getName]"
}
buffer_clock_root u_clk_mux.u_mux clock_root_buffer
buffer_clock_root u_axi_clk_mux.u_mux axi_clock_root_buffer

# Buffer the clock inputs at their pins
# The clock muxes stand 1 mm east of the west edge pins. A port has no
# diffusion to drain the charge of that wire, so the router's antenna repair
# put diodes on clk and axi_clk, and the wire was timed on the port's assumed
# drive. A buffer beside each pin drives the long wire instead.
proc buffer_clock_input {port_name buffer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $port_name]
  set wire [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
  set feed [odb::dbNet_create $block ${buffer_name}_net]
  $feed setSigType CLOCK
  foreach iterm [$wire getITerms] {
    $iterm disconnect
    $iterm connect $feed
  }
  [$buffer findITerm A] connect $wire
  [$buffer findITerm X] connect $feed
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setLocation [expr {max([$pin xMax], [$core xMin]) + 2 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  puts "cts_pre: $buffer_name drives [$feed getName] from port $port_name"
}
buffer_clock_input clk clock_input_buffer
buffer_clock_input axi_clk axi_clock_input_buffer
