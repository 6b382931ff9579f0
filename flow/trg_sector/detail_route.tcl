source $::env(SECTOR_FLOW)/padding.tcl

# REPAIR WITH THE DIODES
# The global-route stage repairs before its antenna diodes go in, and a long net then ended over
# the slew limit, so slew and capacitance are repaired once more on the database that is routed.
# Changed cells are legalized and their nets routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
