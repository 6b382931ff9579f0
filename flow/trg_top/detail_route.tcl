# REPAIR WITH THE DIODES
# Antenna repair after global routing put up to 24 diodes on one net, which left it at 2 ns of
# slew, so slew, capacitance and fanout are repaired once more with the diodes in place. Changed
# cells are legalized and their nets routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

# New buffers take their supplies as special connections. Left out, the router wired the supply pins
# of two of them as a signal net, which the final report found cut off from the grid (PSM-0069 in
# runs top-route-6 and top-route-7).
global_connect
