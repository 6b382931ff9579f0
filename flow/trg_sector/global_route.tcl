source $::env(SECTOR_FLOW)/padding.tcl

# LAYER ADJUSTMENTS
# met1 is held back most, because every cell pin lands on it and the rails take a track in
# eight. The first routed netlist failed on met1 shorts at a global-route demand of 54% of its
# tracks, and these values bring that to about a third. Horizontal wiring moves to met3, which
# then carries about 60%, and met4 keeps its full capacity.
set_global_routing_layer_adjustment met1 0.55
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.0
set_routing_layers -signal met1-met4 -clock met3-met4
