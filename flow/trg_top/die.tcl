source $::env(TOP_FLOW_DIR)/geometry.tcl

set ::env(DIE_AREA) $::fp(die)
set ::env(CORE_AREA) $::fp(core)
