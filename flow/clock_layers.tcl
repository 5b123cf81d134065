# Brno-IST clock routing layers

# Keep the clock trunks on Metal4 and Metal5
# Left to the router, the 1 mm port wire of clk went on Metal5 and that of
# axi_clk on Metal3, whose resistance is 2.3 times higher, and the routed
# axi_clk mean moved by up to 0.3 ns against clk from build to build. Nets
# that reach register, gate or macro clock pins keep the signal layers.
set_routing_layers -clock Metal4-Metal5

# Estimate clock wires on the same layers
set_wire_rc -clock -layers {Metal4 Metal5}
