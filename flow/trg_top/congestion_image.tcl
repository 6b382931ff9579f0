# Global route again on the routed stage's database, so that the router's own grid fills the
# congestion heat map, then save the map with the macros in a session of the viewer.
read_db $::env(CONGESTION_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
global_route -congestion_iterations 30
gui::show "source $::env(TOP_FLOW_DIR)/congestion_view.tcl" false
