source $::env(SECTOR_FLOW)/padding.tcl

# LAYER ADJUSTMENTS
# Capacity is held back mostly on met1, where the cell pins and rails crowd, and the rest goes to
# met3 and met4. A heavier cut of 0.6, 0.45, 0.2 and 0.15 overflowed in global routing (GRT-0116).
# With 0.25, 0.2, 0.15 and 0.1 global routing passed, but 475 mm of wire landed on met1 and the
# detailed router still had 31,800 violations after two passes, 28,000 of them on met1. These
# values also route globally without overflow and take a fifth of the demand off met1.
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05
set_routing_layers -signal met1-met4 -clock met3-met4
