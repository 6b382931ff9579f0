# Session set-up of the stages that follow the partition's route (sector_scan.tcl and
# sector_finish.tcl): libraries, the database named by start_database, the frozen constraints,
# the cells' frozen placement status and the router's settings. The caller names the violation
# report that the session starts from in start_report.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_FLOW)/helpers.tcl
set start_time [clock seconds]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $start_database
read_sdc [file rootname $::env(ECO_FROZEN_ODB)].sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set frozen_status {}
set stream [open $::env(ECO_WORK)/frozen_status.txt]
while {[gets $stream line] >= 0} {
    dict set frozen_status {*}$line
}
close $stream
if {![dict size $frozen_status]} {
    utl::error FLW 966 "No cells in $::env(ECO_WORK)/frozen_status.txt."
}
::routing_settings
file copy -force $start_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]

