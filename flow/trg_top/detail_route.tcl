# REPAIR WITH THE DIODES
# Antenna repair after global routing put up to 24 diodes on one net, which left it at 2 ns of
# slew, so slew, capacitance and fanout are repaired once more with the diodes in place. Changed
# cells are legalized and their nets routed again.
# The stage loads no list of cells to avoid. Without it repair took sky130_fd_sc_hd__probec_p_8,
# whose met5 probe pad the final report found cut off from the grid (PSM-0069 in runs top-route-6
# and top-route-7).
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect
